# Constraints of one mode, MODE, as they stand behind the final tree
# The port budgets then name their reference registers.

source [file join [file dirname [info script]] load.tcl]
load_design 6_final slow
read_spef $env(BUILD)/6_final.spef
set ::clock_tree_built 1
read_sdc $env(SDC)
write_sdc $env(BUILD)/views/$env(TOP)_$env(MODE).sdc
