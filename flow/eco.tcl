# Repair on extracted parasitics, then incremental placement and routing

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
load_design 5_2_route $timing_corners
set block [ord::get_db_block]
set reports $env(BUILD)/reports
file mkdir $reports

# Extracted parasitics
# The kit has one set of extraction rules, so both corners read the same file.
# The constraints are read again behind it, because the port budgets count
# from the clock arrivals.
proc read_extracted {} {
  set spef $::env(BUILD)/5_3_eco.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
  read_clocked_constraints
}

# Slack and limit violators at each corner
proc timing_summary {} {
  set rows {}
  foreach corner $::timing_corners {
    set row [list $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    foreach check {max_slew max_capacitance max_fanout} {
      with_output_to_variable text [list report_check_types -$check -violators -scenes $corner]
      lappend row [regexp -all {\(VIOLATED\)} $text]
    }
    lappend rows $row
  }
  return $rows
}

# Clock's share of register paths near failing
# The timing budget at 833 ps allows the clock 45 ps of a register path that
# ends within 60 ps of failing at SS (capture less launch arrival with the
# common-path credit, the setup uncertainty left out). The tree stage judges
# its tree on estimated wires only. On 1.7's placement the third level's
# 60 um bound left a BUFx8 with five loads over the right filter's F1
# registers and a BUFx6f with three over its F2, and the routed block read
# 52.0 ps (run r30).
proc clock_costs {} {
  set costs {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::eco_clock_cost_window] {
    if {![$path_end is_check]} {
      continue
    }
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [[$path_end path] pin]]
    if {[string match */ENA $end] || [string first / $start] < 0} {
      continue
    }
    lappend costs [list [expr {[sta::time_sta_ui [$path_end clk_skew]] - $::eco_setup_uncertainty}] $start $end]
  }
  lsort -real -decreasing -index 0 $costs
}
proc worst_clock_cost {} {
  set costs [clock_costs]
  expr {[llength $costs] > 0 ? [lindex $costs 0 0] : 0.0}
}
proc clock_cost_text {} {
  set costs [clock_costs]
  expr {[llength $costs] > 0 ? [format "%.1f ps" [lindex $costs 0 0]] : "none"}
}

# Skew between register pairs at SS (flow/clock_tree.tcl)
proc register_skew {} {
  set skew [lindex [register_pair_skew setup slow] 0]
  read_clocked_constraints
  return $skew
}

# Clock cells from a register up to the root gate
proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
proc clock_cells {register} {
  set cells {}
  set input [clock_input $register]
  while {$input ne ""} {
    set inst [net_driver [$input getNet]]
    if {$inst eq "" || [$inst getName] eq $::root_clock_gate} {
      break
    }
    lappend cells $inst
    set input [clock_input $inst]
  }
  return $cells
}
proc clock_cell_delay {inst} {
  set output [sta_pin [output_iterm $inst]]
  set input [sta_pin [clock_input $inst]]
  expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}
}
proc faster_flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> kind]} {
    return ${kind}_ASAP7_75t_SL
  }
  return ""
}

# Each step takes the worst path's launch register and its own clock path,
# below where the capture's path branches off. Its slowest cell with an SLVT
# twin of the same footprint gets the twin, or once there is none, its
# slowest cell with a larger size of its kind gets that size. The capture's
# side is never slowed, since its registers launch other paths near failing.
proc repair_clock_cost {} {
  global block eco_clock_cost_aim eco_clock_cost_steps
  set db [ord::get_db]
  for {set step 0} {$step < $eco_clock_cost_steps} {incr step} {
    lassign [lindex [clock_costs] 0] cost start end
    if {$cost eq "" || $cost <= $eco_clock_cost_aim} {
      return
    }
    set launch [$block findInst [get_full_name [get_cells -of_objects [get_pins $start]]]]
    set capture [$block findInst [get_full_name [get_cells -of_objects [get_pins $end]]]]
    set shared [lmap inst [clock_cells $capture] {$inst getName}]
    set slowest ""
    foreach change {faster_flavour next_size} {
      set slowest_delay 0.0
      foreach inst [clock_cells $launch] {
        if {[$inst getName] in $shared || [$change [$inst getMaster]] eq ""} {
          continue
        }
        set delay [clock_cell_delay $inst]
        if {$delay > $slowest_delay} {
          set slowest $inst
          set slowest_delay $delay
        }
      }
      if {$slowest ne ""} {
        break
      }
    }
    if {$slowest eq ""} {
      puts [format "eco: the clock takes %.1f ps from %s to %s, and no cell of the launch's own path is faster" \
        $cost $start $end]
      return
    }
    set faster [$change [$slowest getMaster]]
    puts [format "eco: the clock takes %.1f ps from %s to %s; %s (%s, %.1f ps) made %s" $cost $start $end \
      [$slowest getName] [[$slowest getMaster] getName] $slowest_delay $faster]
    $slowest swapMaster [$db findMaster $faster]
  }
}

# Repairs whose margin or limit is missed
# The hold margins are judged as the hold repair sees them, the functional
# paths with the scan flops' SI pins left out and the shift links with them.
proc margin_misses {} {
  set misses {}
  if {[worst_clock_cost] > $::eco_clock_cost_aim} {
    lappend misses clock_cost
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
    lappend misses limits
  }
  if {[worst_slack -max] < $::eco_setup_margin} {
    lappend misses setup
  }
  set_false_path -hold -to $::shift_inputs
  if {[worst_slack -min] < $::eco_hold_margin} {
    lappend misses hold
  }
  unset_path_exceptions -hold -to $::shift_inputs
  if {[worst_slack -min] < $::eco_shift_hold_margin} {
    lappend misses shift_hold
  }
  return $misses
}

# Master and origin of every cell but fill, and the pins of every signal net
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      dict set state [$inst getName] [list [$master getName] {*}[$inst getOrigin]]
    }
  }
  return $state
}
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Cells that a repair inserted, resized, moved or removed, with the last
# repair that changed each
proc note_changes {repair} {
  global cells changed_by
  set state [cell_state]
  dict for {name entry} $state {
    if {![dict exists $cells(last) $name] || [dict get $cells(last) $name] ne $entry} {
      set changed_by($name) $repair
    }
  }
  dict for {name entry} $cells(last) {
    if {![dict exists $state $name]} {
      set changed_by($name) $repair
    }
  }
  set cells(last) $state
}

set shift_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ [lindex $scan_swap 1]*"] -filter "name == SI"]
read_extracted
set before [timing_summary]
set after $before
set clock_cost_before [clock_cost_text]
set skew_before [register_skew]
write_stage_report 5_3_eco_before
set cells(start) [cell_state]
array set changed_by {}
set touched [dict create]
set round 0

# Rounds of repair
# Each repair runs only where its own margin or limit is missed, because on
# extracted parasitics the hold repair also pads endpoints that meet the
# margin. Rerouting moves the slack of nearby links, so the block is
# extracted and judged again after each round.
while {$round < $eco_rounds && [llength [set misses [margin_misses]]] > 0} {
  incr round
  puts "eco: round $round repairs [join $misses {, }]"

  # Fill and decap leave the rows, so that new and larger cells find room
  remove_fillers
  set round_cells [cell_state]
  set cells(last) $round_cells
  set round_nets [net_state]
  global_route -start_incremental

  # The clock first, since every repair after it times against the tree
  if {"clock_cost" in [margin_misses]} {
    repair_clock_cost
    note_changes "clock $round"
  }
  if {"limits" in [margin_misses]} {
    repair_design
    note_changes "limits $round"
  }
  if {"setup" in [margin_misses]} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
    note_changes "setup $round"
  }

  # Hold, functional paths first and the shift links to their own margin, as
  # after the clock tree
  unset_dont_use $hold_cells
  if {"hold" in [margin_misses]} {
    set_false_path -hold -to $shift_inputs
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent \
      {*}$hold_repair_options
    unset_path_exceptions -hold -to $shift_inputs
    note_changes "hold $round"
  }
  if {"shift_hold" in [margin_misses]} {
    repair_timing -hold -hold_margin $eco_shift_hold_margin -max_buffer_percent $hold_buffer_percent \
      {*}$hold_repair_options
    note_changes "shift $round"
  }
  set_dont_use $hold_cells

  # Changed cells and nets
  # A cell is changed if it is new, has another master or was moved, and a
  # net if it gained or lost pins or touches a changed cell.
  set changed [dict create]
  dict for {name state} [cell_state] {
    if {![dict exists $round_cells $name] || [dict get $round_cells $name] ne $state} {
      dict set changed $name 1
    }
  }
  set round_touched [dict create]
  dict for {name pins} [net_state] {
    if {![dict exists $round_nets $name] || [dict get $round_nets $name] ne $pins} {
      dict set round_touched $name 1
    }
  }
  puts "eco: round $round changed [dict size $changed] cells and the pins of [dict size $round_touched] nets"
  if {[dict size $changed] == 0 && [dict size $round_touched] == 0} {
    global_route -end_incremental
    if {$round > 1} {
      filler_placement [concat $decap_cells $filler_cells]
      global_connect
    }
    break
  }

  # Placement of the changed cells
  # Every other cell is locked while the changed ones are legalized, so that
  # only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of the changed nets
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set round_touched [$net getName] 1
      }
    }
  }
  set removed 0
  foreach name [dict keys $round_touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: wires of $removed of [dict size $round_touched] touched nets removed"
  global_route -end_incremental

  # Decap and fill ahead of the router, as in the first route
  filler_placement [concat $decap_cells $filler_cells]
  global_connect

  # Detailed route
  # On a routed block the router can stop with DRT-1231 on a pin that has no
  # access point, on a net that was not touched. The router's log names the
  # pin, the wires of its net are removed too and the route runs again.
  set_thread_count $eco_route_threads
  for {set attempt 1} {1} {incr attempt} {
    set route_log ""
    if {![catch {tee -variable route_log [list detailed_route -output_drc $reports/5_3_eco_route_drc.rpt -verbose 1]} message]} {
      break
    }
    if {$message ne "DRT-1231" || $attempt >= $eco_route_attempts
        || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
      error $message
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: the router names $pin, which is not a pin of an instance"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts "eco: no access to $pin, wires of [$net getName] removed"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set round_touched [$net getName] 1
  }
  set_thread_count $env(THREADS)

  # Router result
  set open {}
  foreach name [dict keys $round_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open $name
    }
  }
  drt::check_drc -output_file $reports/5_3_eco_drc.rpt
  set file [open $reports/5_3_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
  set antennas [check_antennas -report_file $reports/5_3_eco_antennas.rpt]
  puts "eco: round $round has $markers router violations, $antennas antenna violations, [llength $open] unrouted nets"
  if {$markers > 0 || $antennas > 0 || [llength $open] > 0} {
    error "eco: the routed block has $markers router violations, $antennas antenna violations\
      and [llength $open] unrouted nets [lrange $open 0 9]"
  }
  set touched [dict merge $touched $round_touched]

  read_extracted
  set after [timing_summary]
}
if {[dict size $touched] > 0} {
  write_stage_report 5_3_eco_after
}
set misses [margin_misses]

# Change list
# Each inserted, resized, moved or removed cell with the repair and round that
# changed it last, the net it drives and the worst path through it at that
# repair's corner.
set final [cell_state]
set counts [dict create inserted 0 resized 0 moved 0 removed 0]
set lines {}
foreach name [lsort [array names changed_by]] {
  set old [expr {[dict exists $cells(start) $name] ? [dict get $cells(start) $name] : "-"}]
  set new [expr {[dict exists $final $name] ? [dict get $final $name] : "-"}]
  if {$old eq $new} {
    continue
  }
  set master_before [lindex $old 0]
  set master_after [lindex $new 0]
  if {$old eq "-"} {
    dict incr counts inserted
  } elseif {$new eq "-"} {
    dict incr counts removed
  } elseif {$master_before ne $master_after} {
    dict incr counts resized
  } else {
    dict incr counts moved
  }
  set served {}
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      lappend served "net [[$iterm getNet] getName]"
      switch [lindex $changed_by($name) 0] {
        hold - shift {set ends [find_timing_paths -through $pin -path_delay min -scenes fast]}
        setup {set ends [find_timing_paths -through $pin -path_delay max -scenes slow]}
        default {set ends {}}
      }
      foreach end $ends {
        lappend served [format "path to %s (%.1f ps)" [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
      }
    }
  }
  lappend lines [format "%-40s %-24s %-24s %-10s %s" $name $master_before $master_after $changed_by($name) [join $served {, }]]
}
set file [open $reports/5_3_eco_changes.rpt w]
puts $file [format "%-40s %-24s %-24s %-10s %s" instance before after repair served]
foreach line $lines {
  puts $file $line
}
close $file

# Report
set file [open $reports/5_3_eco.rpt w]
puts $file "5_3_eco: repair on extracted parasitics"
puts $file ""
puts $file [format "%-7s %-6s %9s %11s %9s %11s %6s %6s %7s" "" corner \
  "setup WNS" "setup TNS" "hold WNS" "hold TNS" slew cap fanout]
foreach label {before after} {
  foreach row [set $label] {
    lassign $row corner setup setup_total hold hold_total slew capacitance fanout
    puts $file [format "%-7s %-6s %9.1f %11.1f %9.1f %11.1f %6d %6d %7d" $label $corner \
      $setup $setup_total $hold $hold_total $slew $capacitance $fanout]
  }
}
puts $file ""
puts $file [format "Clock's share of the register paths within %.0f ps of failing at SS, worst: %s before, %s after." \
  $eco_clock_cost_window $clock_cost_before [clock_cost_text]]
puts $file [format "Pairwise setup skew of core_clk registers at SS: %.1f ps before, %.1f ps after." \
  $skew_before [register_skew]]
puts $file ""
if {$round == 0} {
  puts $file "No margin or limit is missed, so nothing was repaired and the routed block is passed on as it was."
} elseif {[dict size $touched] == 0} {
  puts $file "Repair changed nothing, so the routed block is passed on as it was."
} else {
  puts $file [format "Rounds of repair: %d. Cells inserted: %d, resized: %d, moved: %d, removed: %d. Nets routed again: %d." \
    $round [dict get $counts inserted] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] \
    [dict size $touched]]
}
if {[llength $misses] > 0} {
  puts $file "Margins or limits still missed: [join $misses {, }]."
}
close $file
set file [open $reports/5_3_eco.rpt]
puts [read $file]
close $file

if {[dict size $touched] == 0} {
  file copy -force $env(BUILD)/5_2_route.odb $env(BUILD)/5_3_eco.odb
  file mtime $env(BUILD)/5_3_eco.odb [clock seconds]
} else {
  write_db $env(BUILD)/5_3_eco.odb
}
