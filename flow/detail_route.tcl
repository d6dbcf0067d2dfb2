# Decap and detailed route

source [file join [file dirname [info script]] load.tcl]
load_design 5_1_global_route $timing_corners
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -global_routing
read_clocked_constraints

# Decap and fill
# Every gap is filled before routing, decap cells first and filler cells in
# what is left, so that the router sees their first metal.
filler_placement [concat $decap_cells $filler_cells]
global_connect

# Detailed route
set_thread_count $route_threads
detailed_route -output_drc $env(BUILD)/reports/5_2_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $env(BUILD)/reports/5_2_antennas.rpt]

write_db $env(BUILD)/5_2_route.odb
if {$antennas > 0} {
  error "detailed route: $antennas antenna violations"
}
