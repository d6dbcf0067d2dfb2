# Abstract and netlist of the final block for the level above

source [file join [file dirname [info script]] load.tcl]
load_design 6_final slow
set views $env(BUILD)/views

# The block's wires leave no track free for the top, so every layer that it
# uses is covered whole, M8 between the straps too.
write_abstract_lef -bloat_occupied_layers $views/$env(TOP).lef
write_verilog -remove_cells [concat $decap_cells $filler_cells] $views/$env(TOP).v
