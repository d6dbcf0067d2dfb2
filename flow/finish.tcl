# Checks of the routed block, its DEF and netlist, parasitics and timing

source [file join [file dirname [info script]] load.tcl]
load_design 5_3_eco $timing_corners

# Layout checks
global_connect
check_supply_pins
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $env(BUILD)/reports/6_grid_$net.rpt
}
drt::check_drc -output_file $env(BUILD)/reports/6_route_drc.rpt
set file [open $env(BUILD)/reports/6_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $env(BUILD)/reports/6_antennas.rpt]
puts "finish: $markers router violations, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  error "finish: the routed block has $markers router violations and $antennas antenna violations"
}

# Database, DEF and netlist
# The DEF is written ahead of extraction, which drops the router's patches.
write_db $env(BUILD)/6_final.odb
write_def $env(BUILD)/6_final.def
write_verilog -remove_cells [concat $decap_cells $filler_cells] $env(BUILD)/6_final.v

# Parasitics and timing
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(BUILD)/6_final.spef
read_spef $env(BUILD)/6_final.spef
read_clocked_constraints
write_stage_report 6_final
