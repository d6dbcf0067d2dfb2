# Clock tree, then setup and hold repair at the slow and fast corners

source [file join [file dirname [info script]] load.tcl]
load_stage 3_4_place $timing_corners

set block [ord::get_db_block]
set root_gate [$block findInst $root_clock_gate]
set root_net [[$root_gate findITerm GCLK] getNet]

# Macro clock pins off the net
# As sinks of the tree the macros would be clocked with the registers behind
# the stage gates. Their pins are taken off until the tree stands and are then
# hung on it ahead of those gates.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm $macro_clock_pin]
  if {[$clock_pin getNet] ne $root_net} {
    error "cts: [$inst getName] is not clocked behind $root_clock_gate"
  }
  $clock_pin disconnect
  lappend macros $inst
}

# Stage gates as leaves
# A stage gate whose registers lie close together drives them itself, as a
# leaf of the tree, and the builder balances it by its own delay. Its load is
# the registers' clock pins and a wire as long as a spanning tree over the
# gate and its registers. A gate past the load or wire that an ICGx4 drives at
# the aimed slew is left to the builder, which copies it for each group of its
# registers or buffers behind it. Spare gates have no clock.
proc spanning_length {points} {
  set count [llength $points]
  set reached [lrepeat $count 0]
  set distance [lrepeat $count inf]
  lset distance 0 0.0
  set total 0.0
  for {set step 0} {$step < $count} {incr step} {
    set nearest -1
    set nearest_distance inf
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $reached $index] && [lindex $distance $index] < $nearest_distance} {
        set nearest $index
        set nearest_distance [lindex $distance $index]
      }
    }
    lset reached $nearest 1
    set total [expr {$total + $nearest_distance}]
    lassign [lindex $points $nearest] nearest_x nearest_y
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $reached $index]} {
        continue
      }
      lassign [lindex $points $index] x y
      set length [expr {abs($x - $nearest_x) + abs($y - $nearest_y)}]
      if {$length < [lindex $distance $index]} {
        lset distance $index $length
      }
    }
  }
  return $total
}

set gate_report [open $env(BUILD)/reports/4_1_clock_gates.txt w]
puts $gate_report [format "%-44s %-6s %6s %8s %8s %8s %8s" gate leaf flops x_um y_um wire_um load_ff]
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || $inst eq $root_gate
      || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set points {}
  set flops 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list [microns $x] [microns $y]]
    if {[$iterm isInputSignal]} {
      incr flops
    }
  }
  set wire [spanning_length $points]
  set load [expr {$flops * $register_clock_pin_cap + $wire * $clock_wire_cap}]
  set leaf [expr {$load <= $leaf_gate_max_load && $wire <= $leaf_gate_max_wire}]
  if {$leaf} {
    lappend leaf_gates [$inst getName]
  }
  lassign [$inst getLocation] x y
  puts $gate_report [format "%-44s %-6s %6d %8.1f %8.1f %8.1f %8.1f" [$inst getName] [expr {$leaf ? "yes" : "no"}] \
    $flops [microns $x] [microns $y] $wire $load]
}
close $gate_report
puts "cts: [llength $leaf_gates] stage gates drive their registers as leaves"
if {$clock_leaf_gate_command eq ""} {
  error "cts: the layout tool's hooks give no way to keep the leaf gates"
}
{*}$clock_leaf_gate_command $leaf_gates

# Tree
# Every option that bears on the tree's size is given here or in the layout
# tool's hooks, and the specification's section Clocking gives the reason for
# each, and for those left at their defaults.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr $clock_ndr {*}$clock_tree_options

# Macro clock pins on the tree
# Each macro should be clocked a stage gate's delay ahead of the registers
# that drive its inputs. It takes the net of the tree, behind the root gate
# and no stage gate, whose arrival at SS comes nearest that, with a cost for
# the distance, and never one that would clock it after those registers. A
# buffer beside the nearest pin of that net keeps the wire off the tree, and
# another beside the clock pin at the macro's north end drives its 25 fF.
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc driver {net} {
  set iterm [driver_pin $net]
  expr {$iterm eq "" ? "" : [$iterm getInst]}
}
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [[lindex $inputs 0] getNet]
  }
  return ""
}
proc is_gate {inst} {
  expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}
}
proc behind_root {net} {
  global root_gate
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [driver $net]
    if {$inst eq ""} {
      return 0
    }
    if {$inst eq $root_gate} {
      return 1
    }
    if {[is_gate $inst]} {
      return 0
    }
    set net [single_input $inst]
    if {$net eq ""} {
      return 0
    }
  }
  return 0
}
proc register_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [driver $net]
    if {$inst eq ""} {
      return ""
    }
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set net [single_input $inst]
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}
proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc late_arrival {iterm} {
  get_property [sta_pin $iterm] arrival_max_rise
}

estimate_parasitics -placement
set candidates {}
foreach net [$block getNets] {
  set source [driver_pin $net]
  if {$source eq "" || [[[$source getInst] getMaster] getName] ni $clock_buffers} {
    continue
  }
  if {[behind_root $net]} {
    set points {}
    foreach iterm [$net getITerms] {
      lappend points {*}[[$iterm getInst] getLocation]
    }
    lappend candidates [list $net [late_arrival $source] $points]
  }
}
if {[llength $candidates] == 0} {
  error "cts: the tree has no buffer behind $root_clock_gate"
}

# The two buffers and the wire between them were measured at 60 ps and
# 0.4 ps/um at SS.
set stub_delay 60.0
set stub_delay_per_um 0.4
set hung {}
foreach inst $macros {
  set arrivals {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set register [register_behind [$iterm getNet]]
      if {$register ne "" && ![is_gate $register]} {
        lappend arrivals [late_arrival [$register findITerm CLK]]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "cts: no register drives [$inst getName]"
  }
  set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$register_arrival - $macro_clock_lead}]

  set clock_pin [$inst findITerm $macro_clock_pin]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_cost inf
  foreach candidate $candidates {
    lassign $candidate net arrival points
    set distance inf
    foreach {x y} $points {
      set length [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      if {$length < $distance} {
        set distance $length
        set tap [list $x $y]
      }
    }
    set delay [expr {$stub_delay + $stub_delay_per_um * $distance}]
    set cost [expr {abs($arrival + $delay - $target) + $macro_clock_distance_cost * $distance}]
    if {$arrival + $delay > $register_arrival} {
      set cost [expr {$cost + 1000.0}]
    }
    if {$cost < $best_cost} {
      set best [list $net $arrival $distance {*}$tap]
      set best_cost $cost
    }
  }
  lassign $best net arrival distance x y
  $clock_pin connect $net

  set macro_box [$inst getBBox]
  set offset [expr {$macro_halo + 1.0}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[microns [$macro_box xMin]] - $offset}]
  } else {
    set buffer_x [expr {[microns [$macro_box xMax]] + $offset}]
  }
  set buffer_y [expr {[microns $pin_y] - $offset}]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$inst getName]/$macro_clock_pin] \
    -location [list $buffer_x $buffer_y] -buffer_name macro_clock -net_name macro_clock]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [get_full_name $buffer]/A] \
    -location [list [microns $x] [microns $y]] -buffer_name macro_clock_tap -net_name macro_clock_tap
  lappend hung [list $inst $net $arrival $register_arrival $distance]
}
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry inst net net_arrival register_arrival distance
  puts [format "cts: %s clocked at %.1f ps, its registers at %.1f ps, from %s at %.1f ps, %.1f um away" [$inst getName] \
    [late_arrival [$inst findITerm $macro_clock_pin]] $register_arrival [$net getName] $net_arrival $distance]
}

# Slow edges inside the tree
# The tree builder holds the registers' clock pins to the slew limit, not the
# stage gates' or its own buffers' inputs, and takes a leaf gate as it stands.
# A driver whose load sees a slower edge at SS is given the next larger size of
# its kind, up to the largest.
proc next_size {master} {
  global clock_repair_buffers clock_gate_sizes
  set name [$master getName]
  set size [lsearch -exact $clock_repair_buffers $name]
  if {$size >= 0} {
    return [lindex $clock_repair_buffers [expr {$size + 1}]]
  }
  if {[$master findMTerm GCLK] eq "NULL" || ![regexp {^(ICG[^_]+)(_.*)$} $name -> kind flavour]} {
    return ""
  }
  set size [lsearch -exact $clock_gate_sizes $kind]
  if {$size < 0 || $size == [llength $clock_gate_sizes] - 1} {
    return ""
  }
  return [lindex $clock_gate_sizes [expr {$size + 1}]]$flavour
}
set db [ord::get_db]
for {set round 0} {$round < 4} {incr round} {
  set resized 0
  foreach net [$block getNets] {
    set source [driver_pin $net]
    if {$source eq ""} {
      continue
    }
    set larger [next_size [[$source getInst] getMaster]]
    if {$larger eq ""} {
      continue
    }
    set slowest 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slowest [expr {max($slowest, [get_property [sta_pin $iterm] slew_max])}]
      }
    }
    if {$slowest > $clock_max_slew} {
      [$source getInst] swapMaster [$db findMaster $larger]
      incr resized
    }
  }
  puts "cts: $resized clock buffers and gates made larger for slew"
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement

# Timing repair behind the tree
estimate_parasitics -placement
read_clocked_constraints
write_stage_report 4_1_cts_tree

# The setup repair leaves the tree alone, so the insertion delay stays as built
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Start of a hold trial
write_db $env(BUILD)/4_1_cts_tree.odb

repair_hold
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_report 4_1_cts

write_db $env(BUILD)/4_1_cts.odb
