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

# Tree
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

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
# stage gates' or its own buffers' inputs. A driver whose load sees a slower
# edge at SS is given the next larger clock buffer, up to the largest.
set db [ord::get_db]
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach net [$block getNets] {
    set source [driver_pin $net]
    if {$source eq ""} {
      continue
    }
    set master [[$source getInst] getMaster]
    set size [lsearch -exact $clock_buffers [$master getName]]
    if {$size < 0 || $size == [llength $clock_buffers] - 1} {
      continue
    }
    set slowest 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slowest [expr {max($slowest, [get_property [sta_pin $iterm] slew_max])}]
      }
    }
    if {$slowest > $clock_max_slew} {
      [$source getInst] swapMaster [$db findMaster [lindex $clock_buffers [expr {$size + 1}]]]
      incr resized
    }
  }
  puts "cts: $resized clock buffers made larger for slew"
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
}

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
