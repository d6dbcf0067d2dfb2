# Timing, area and views of the placed block

source [file join [file dirname [info script]] load.tcl]
load_stage 3_4_place

set block [ord::get_db_block]
estimate_parasitics -placement

# Area
# Spare cells count as placed cells, but their flops are on no chain and never
# clocked, so they are kept out of the sequential count.
proc area_of {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flops 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $inst]}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + [area_of $inst]}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + [area_of $inst]}]
    if {[string match "$spare_prefix*" [$inst getName]]} {
      incr spares
    } elseif {[$master isSequential]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set report [open $env(BUILD)/reports/3_place.rpt w]
puts $report "Placed block, slow corner, ideal clocks, wires estimated from placement"
puts $report ""
puts $report [format "Core             %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
puts $report [format "Cells            %d (%d sequential, %d spare), %.1f um2" $cells $flops $spares $cell_area]
puts $report [format "Taps and caps    %.1f um2" $tap_area]
puts $report [format "Macros           %.1f um2" $macro_area]
puts $report [format "Utilization      %.1f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report ""
puts $report [format "Setup WNS        %.1f ps" [expr {min(0.0, [worst_slack -max])}]]
puts $report [format "Setup TNS        %.1f ps" [total_negative_slack -max]]
close $report

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $env(BUILD)/reports/3_place.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $env(BUILD)/reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(BUILD)/reports/3_place_electrical.rpt

set file [open $env(BUILD)/reports/3_place.rpt]
puts [read $file]
close $file

# Constraint coverage
# Resets are left out of the input delay check, as a bound alone times them.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $env(BUILD)/reports/3_place_setup.rpt
# Spare flops have their clock pins tied and show as unclocked; their heading
# and pins are the only lines left out.
set gaps {}
set file [open $env(BUILD)/reports/3_place_setup.rpt]
set lines [split [string trim [read $file]] "\n"]
close $file
set spare_clocks [llength [lsearch -all -glob $lines "  ${spare_prefix}*/CLK"]]
foreach line $lines {
  if {[string match "  ${spare_prefix}*/CLK" $line]} {
    continue
  }
  if {$spare_clocks > 0 && $line eq "Warning: There are $spare_clocks unclocked register/latch pins."} {
    continue
  }
  if {$line ne ""} {
    lappend gaps $line
  }
}
if {[llength $gaps] > 0} {
  error "report: check_setup finds gaps, see reports/3_place_setup.rpt"
}
puts "report: check_setup finds no gap; $spare_clocks spare flop clock pins are tied"


write_def $env(BUILD)/3_place.def
write_verilog $env(BUILD)/3_place.v
