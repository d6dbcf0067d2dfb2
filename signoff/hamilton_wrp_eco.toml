# Hamilton-WRP release 1.3, the metal-only change on the routed 1.2 block
include = ["signoff/hamilton_wrp.limits.toml", "signoff/hamilton_wrp_common.toml"]
design = "$build/src/design.json"
patience = 3

# The ECO's build folder and 1.2's; make passes its own with -D
[vars]
build = "build/hamilton_wrp_eco"
base = "build/hamilton_wrp"

# The synthesized patched RTL, and the ECO's layout
[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# What the ECO keeps of 1.2
# The change is made in metal with 1.2's spare cells, so the base layers
# stay as they are, fill included. The netlist and logic are left out because
# the function changes. The clock tree is left out only because the burst
# error flags are spare flops, whose clock pins join leaves of the tree.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "release 1.3 counts AXI error bursts in place of beats with spare cells wired on the routed 1.2 block; every cell, fill cell, port, pin and the outline stay as they were, and the clock tree changes only where the spare flops that hold the burst error flags join its leaves"

# Targets of the change
# No cell is added, removed, resized or moved. The nets routed again are the
# ones that the change's script predicts (nets_predicted in
# reports/eco_nets.txt): the nets it wires to the spares, the spares' tie
# nets that lose a load, and the new nets between spares, 66 in all. The
# script holds every other net's wiring during its route, so none moves.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 66
max = 66
