# Abstract and netlist of the final block for the level above

source [file join [file dirname [info script]] load.tcl]
load_design 6_final slow
set views $env(BUILD)/views

write_abstract_lef $views/$env(TOP).lef
write_verilog -remove_cells [concat $decap_cells $filler_cells] $views/$env(TOP).v
