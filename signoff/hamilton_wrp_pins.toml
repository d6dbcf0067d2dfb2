# Hamilton-WRP against the pins of the previous release
# The top level is built against 1.1's pins, which 1.2 and 1.3 kept, so a new
# implementation is compared with the previous release's routed DEF, which
# make writes in a build of that release's commit:
# make pins_frozen PINS_BASE=<that build>/hamilton_wrp_eco.
include = ["signoff/hamilton_wrp.limits.toml", "signoff/hamilton_wrp_common.toml"]
design = "design.json"
patience = 3

[vars]
build = "build/hamilton_wrp"
base = "build/release_1_3/hamilton_wrp_eco"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# Ports, pin shapes, pin order and outline as before; the cells, wires, fill
# and clock tree are a new implementation
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "each release from 1.2 on is implemented again from the RTL; the top level was built against release 1.1's ports, pins and outline, which every later release keeps and which must not move"
