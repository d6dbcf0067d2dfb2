# Hamilton-WRP release 1.1, the functional ECO on the routed 1.0 block
include = ["signoff/hamilton_wrp.limits.toml", "signoff/hamilton_wrp_common.toml"]
design = "$build/src/design.json"
patience = 3

# The ECO's build folder and 1.0's; make passes its own with -D
[vars]
build = "build/hamilton_wrp_eco"
base = "build/hamilton_wrp"

# The synthesized patched RTL, and the ECO's layout
[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# What the ECO keeps of 1.0
# The change adds gates and wires on 1.0's placement. The netlist and logic
# are left out because the function changes, and base_layers because new cells
# and new wires are the change.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 changes the data of AXI error beats by gates added to the routed 1.0 block; ports, pins, outline, every placed cell and the clock tree stay as they were"

# Targets of the change
# One AND gate decodes OKAY and one per data bit masks the 128 data bits. The
# decode drives all 128, so repair may split that net, one buffer for each 16
# loads at most. The nets are the 128 fan-out nets, the 128 new ones, the
# decode's output and its two inputs, and two for each repair buffer.
[[goal]]
figure = "cells_added"
min = 129
max = 137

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
min = 259
max = 275

# The 1.1 bench must fail on the 1.0 RTL
[[fault]]
patch = "tests/faults/eco_without_rtl_patch.patch"
build = "make eco_source"
fails = "bench"
