# Global route, then repair on the routed estimates

source [file join [file dirname [info script]] load.tcl]
load_design 4_1_cts $timing_corners
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_clocked_constraints

# Global route
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $env(BUILD)/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
read_clocked_constraints
write_stage_report 5_1_global_route_unrepaired

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

repair_hold
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental

# Antennas
# The kit's technology LEF has no antenna rules and no diode cell, so the
# check is kept and a repair has nothing to work with.
set antennas [check_antennas -report_file $env(BUILD)/reports/5_1_antennas.rpt]
if {$antennas > 0} {
  error "global route: $antennas antenna violations"
}

estimate_parasitics -global_routing
write_stage_report 5_1_global_route

write_db $env(BUILD)/5_1_global_route.odb
