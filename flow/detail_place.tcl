# Port buffers, electrical repair and detailed placement

source [file join [file dirname [info script]] load.tcl]
load_stage 3_3_spare_cells

estimate_parasitics -placement

# Port buffers and repair
# scan_en is constant under the functional constraints, and constant nets
# get neither a port buffer nor a tree. Its case analysis is lifted in this
# stage so that it gets both.
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports -inputs -outputs
repair_design

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# Supplies
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $env(BUILD)/3_4_place.odb
