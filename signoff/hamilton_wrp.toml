# Hamilton-WRP, the one flat level
include = ["signoff/hamilton_wrp.limits.toml", "signoff/hamilton_wrp_common.toml"]
design = "design.json"
patience = 3

# The build folder; make passes its own with -D build=...
[vars]
build = "build/hamilton_wrp"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"
