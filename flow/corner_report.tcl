# Timing and clock tree of the final block at one corner, CORNER

source [file join [file dirname [info script]] load.tcl]
set corner $env(CORNER)
load_design 6_final $corner
read_spef $env(BUILD)/6_final.spef
read_clocked_constraints
set block [ord::get_db_block]

# Clock pins
# The registers and macros of each clock are its sinks, and the stage gates'
# clock pins count for slew too.
proc extremes {pins} {
  set latest 0.0
  set latest_pin ""
  set earliest inf
  set slowest 0.0
  set slowest_pin ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
  }
  list $latest $latest_pin $earliest $slowest $slowest_pin
}
set gate_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend gate_pins [get_pins [$inst getName]/CLK]
  }
}
set clock_lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [extremes [all_registers -clock $clock -clock_pins -edge_triggered]] latest latest_pin earliest slowest slowest_pin
  lappend clock_lines [format "%-9s sinks: latest arrival %6.1f ps (%s), earliest %6.1f ps, largest slew %5.1f ps" \
    $name $latest $latest_pin $earliest $slowest]
}
lassign [extremes $gate_pins] latest latest_pin earliest slowest slowest_pin
lappend clock_lines [format "Stage gates: largest clock slew %5.1f ps (%s)" $slowest $slowest_pin]

set report [open $env(BUILD)/reports/6_corner_$corner.rpt w]
puts $report "Final block at the $corner corner, extracted parasitics"
puts $report ""
puts $report [format "Setup worst slack      %8.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "Hold worst slack       %8.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]
foreach line $clock_lines {
  puts $report $line
}
close $report
with_output_to_variable text {report_clock_skew}
set file [open $env(BUILD)/reports/6_corner_$corner.rpt a]
puts $file "\n$text"
close $file

set file [open $env(BUILD)/reports/6_corner_$corner.rpt]
puts [read $file]
close $file
