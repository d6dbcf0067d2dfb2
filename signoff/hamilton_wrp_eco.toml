# Hamilton-WRP as release 1.8's routed block with the register port change
# The block's own configuration, with the build of release 1.8 as the start
# of the change; make passes both folders with -D.
include = ["signoff/hamilton_wrp.toml"]
name = "hamilton_wrp"

[vars]
base = "build/release_1_8/hamilton_wrp"

# What the change keeps of release 1.8
# The new cells are placed on free sites and the nets that they join are
# routed again. The old synchronizer's flops, their input gates, the start
# accept's OR3, the frame start register's AND2 and the leaf buffer that
# clocked only the old first stage are removed.
[frozen]
start = "$base/6_final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_register_port.u_core_running_sync.*", "u_register_port._1338_", "u_register_port._2294_",
  "u_register_port._2295_", "u_register_port._2304_", "clkbuf_leaf_21_cfg_clk"]
reason = "the register port's view of the core reset becomes a reset synchronizer and a frame start is judged by it where the pulse is registered; release 1.8's routed block keeps every other cell in its place"

# Targets of the change
[[goal]]
figure = "cells_added"
min = 7
max = 7

[[goal]]
figure = "cells_removed"
min = 7
max = 7

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change touches 20 nets, and the router moved a few neighbours with
# them: 26 nets in all in run r41. More would mean that the route moved
# wires that the change does not need.
[[goal]]
figure = "nets_rerouted"
max = 26
