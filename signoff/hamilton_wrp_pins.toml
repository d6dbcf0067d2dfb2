# Hamilton-WRP against the pins of release 1.1
# The top level is built against 1.1's pins, so a later implementation is
# compared with 1.1's routed DEF, which make writes in a build of the 1.1
# release commit: make pins_1_1 PINS_BASE=<that build folder>.
include = ["signoff/hamilton_wrp.limits.toml", "signoff/hamilton_wrp_common.toml"]
design = "design.json"
patience = 3

[vars]
build = "build/hamilton_wrp"
base = "build/release_1_1/hamilton_wrp_eco"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# Ports, pin shapes, pin order and outline as in 1.1; the cells, wires and
# fill are a new implementation with spare cells
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is implemented again from the RTL with spare cells; the top level was built against release 1.1's ports, pins and outline, which must not move"
