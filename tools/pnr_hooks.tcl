# Options of laypnr's own, read by the layout scripts through PNR_HOOKS

# laypnr's hold repair also pads endpoints that already meet the margin, so
# every hold repair asks it to repair only the endpoints that miss.
set hold_repair_options {-hold_missed_only}

# Tree builder
# laypnr's builder spends skew on timing unless -max_skew bounds it, and the
# flow's slew aim is one of its own options. The tree is planned without
# useful or intended skew, without waiting for late inputs and without
# inverters. The layout scripts copy the stage gates themselves, so the
# builder makes no copies. The values are the clock tree settings of
# flow/settings.tcl.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -latency_for_inputs 0 -useful_skew 0 -may_skew 0 -no_inverters -no_gate_clones]

# The gates on the clock ports' nets, which the builder keeps as leaves
set clock_leaf_gate_command {set_cts_config -leaf_gates}
