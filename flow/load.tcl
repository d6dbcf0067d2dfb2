# Shared start of every stage after the floorplan

source [file join [file dirname [info script]] settings.tcl]

# Options of the layout tool's own, where the tool set names any
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

proc load_stage {stage {corners slow}} {
  load_design $stage $corners
  read_sdc $::env(SDC_FUNC)
}

# Libraries by corner
# Each corner's list comes from the Makefile as SLOW_LIBS, FAST_LIBS or
# TYPICAL_LIBS. A session with one corner names none.
proc load_design {stage {corners slow}} {
  set_thread_count $::env(THREADS)
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  read_db $::env(BUILD)/$stage.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_supply_layer_rc
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
}

# Constraints behind the tree
# The port budgets count from the mean clock arrival, so the SDC is read once
# the wires are estimated or extracted. scan_en is left free, so that the
# shift paths get hold repair with the functional ones.
proc read_clocked_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports $::scan_enable_port]
}

# Hold, functional paths first
# The shift links are repaired to a smaller margin than the functional paths,
# because a scan flop shifts into a neighbour behind the same clock gate,
# mostly on the same leaf, and routing moves the slack of such a short link by
# a few picoseconds. The first pass leaves out the scan flops' SI pins, whose
# hold check stands whatever scan_en is, and the second takes them in.
proc repair_hold {} {
  if {[llength $::hold_cells] > 0} {
    unset_dont_use $::hold_cells
  }
  set shift_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ [lindex $::scan_swap 1]*"] -filter "name == SI"]
  set_false_path -hold -to $shift_inputs
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent {*}$::hold_repair_options
  unset_path_exceptions -hold -to $shift_inputs
  repair_timing -hold -hold_margin $::shift_hold_margin -max_buffer_percent $::hold_buffer_percent \
    {*}$::hold_repair_options
  if {[llength $::hold_cells] > 0} {
    set_dont_use $::hold_cells
  }
}

# The platform gives M8 and M9 no resistance, which the drop analysis needs
proc set_supply_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# Supply pins on no net
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are on no net: [lrange $open 0 9]"
  }
}

# Macros inside the core, on the manufacturing grid, fixed and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches out of the core"
    }
    foreach other $placed {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
          && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend placed [list $name $box]
  }
  if {[llength $faults] > 0} {
    error "macros: [join $faults {, }]"
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Stage report
# Setup and hold at each loaded corner, the clock tree, limits and area, in
# reports/NAME.rpt, with the worst paths beside it.
proc write_stage_report {name} {
  set folder $::env(BUILD)/reports
  file mkdir $folder
  set report [open $folder/$name.rpt w]
  puts $report "$name"
  puts $report ""
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    puts $report [format "%-8s setup worst %8.1f ps  TNS %10.1f ps   hold worst %8.1f ps  TNS %10.1f ps" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  foreach command {
    report_design_area
    report_clock_latency
    report_clock_skew
    {report_clock_skew -hold}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    with_output_to_variable text $command
    puts $report "\n$text"
  }
  close $report

  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $folder/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $folder/${name}_hold.rpt

  set file [open $folder/$name.rpt]
  puts [read $file]
  close $file
}
