# Timing view and parasitics of the final block at one corner, CORNER
# Each corner is written in a session of its own: with several corners
# loaded, the fast view would take the slow corner's clock-to-output.

source [file join [file dirname [info script]] load.tcl]
set corner $env(CORNER)
load_design 6_final $corner
set views $env(BUILD)/views

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$env(TOP)_$corner.spef
read_spef $views/$env(TOP)_$corner.spef

# The constraints come without their set_driving_cell lines, which the model
# would count into every arc from the clock port.
set ::clock_tree_built 1
read_sdc $views/$env(TOP)_func_undriven.sdc

write_timing_model -library_name $env(TOP)_$corner $views/$env(TOP)_$corner.lib
