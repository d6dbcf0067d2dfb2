# Power of the final block in one activity window, WINDOW, at the typical corner

source [file join [file dirname [info script]] load.tcl]
load_design 6_final typical
read_spef $env(BUILD)/6_final.spef
read_clocked_constraints
read_vcd -scope $env(POWER_SCOPE) $env(POWER_VCD)

set report [open $env(REPORT) w]
puts $report "Hamilton-WRP power, $env(WINDOW) window, typical corner (TT), extracted parasitics"
puts $report "Activity: [file tail $env(POWER_VCD)], simulation of the routed netlist"
puts $report ""
with_output_to_variable text {report_power}
puts $report $text
close $report
puts $text
