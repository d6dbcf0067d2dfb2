# Global placement, driven by timing and routability

source [file join [file dirname [info script]] load.tcl]
load_stage 2_3_power_grid

global_placement -timing_driven -routability_driven -density $place_density

write_db $env(BUILD)/3_1_global_place.odb
