# Floorplan and scan targets, checked on the saved database CHECK_DB

source [file join [file dirname [info script]] settings.tcl]
read_db $env(CHECK_DB)

set block [ord::get_db_block]
set faults 0
set checks 0

proc fail {text} {
  global faults
  incr faults
  puts "FAIL $text"
}
proc pass {text} {
  global checks
  incr checks
  puts "ok   $text"
}
proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $text
  } else {
    fail $text
  }
}
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
proc near {a b} {
  expr {abs($a - $b) < 0.01}
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Outline
set ratio [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
check {abs($ratio - $aspect_ratio) <= 0.02 * $aspect_ratio} \
  [format "core %.2f x %.2f um, %.3f:1 east-west" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $ratio]

# Utilization
# A database from before placement is held to the start utilization, and a
# placed one to the keep-outs and the scan chains further down.
set macros {}
set placed 0
set movable 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area $inst]}]
    continue
  }
  set cell_area [expr {$cell_area + [area $inst]}]
  if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr movable
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
set is_placed [expr {$movable > 0 && $placed == $movable}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]
if {$placed == 0} {
  check {abs($utilization - 100.0 * $start_utilization) <= 2.0} \
    [format "utilization %.1f%% at the start of placement, target %.0f%%" $utilization [expr {100.0 * $start_utilization}]]
} elseif {$is_placed} {
  pass [format "all %d cells placed, utilization %.1f%%" $movable $utilization]
} else {
  fail "$placed of $movable cells placed"
}

# Macro row
# Every macro stands in one row along the north edge, the mesh stores
# stacked at the west end, as R0 or MY, and the side with its pins faces a
# pin channel.
set banks 0
set meshes 0
foreach inst $macros {
  switch [[$inst getMaster] getName] \
    $bank_macro {incr banks} \
    $mesh_macro {incr meshes}
}
check {$banks == 8 && $meshes == 2} "macros: $banks banks and $meshes mesh stores"
set bank_orients {}
foreach entry [lsort -real -index 0 [lmap inst $macros {list [um [[$inst getBBox] xMin]] $inst}]] {
  set inst [lindex $entry 1]
  if {[[$inst getMaster] getName] eq $bank_macro} {
    lappend bank_orients [$inst getOrient]
  } else {
    check {[$inst getOrient] eq "MY"} "[$inst getName] is MY, pins east"
  }
}
check {$bank_orients eq {R0 MY R0 MY R0 MY R0 MY}} "banks west to east in R0 and MY pairs: $bank_orients"
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $inst]
}
foreach entry $boxes {
  lassign $entry x0 y0 x1 y1 inst
  set name [$inst getName]
  set orient [$inst getOrient]
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
  set below {}
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {[near $oy1 $y1] && [near $ox0 $x0] && [near $ox1 $x1]} {
      continue
    }
    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 >= $y1 - 0.01} {
      set below $other
    }
  }
  if {$below eq ""} {
    check {[near $y1 $core_top]} [format "%s is flush with the north edge (top %.3f, core %.3f)" $name $y1 $core_top]
  } else {
    check {[near [expr {$y1 + $macro_stack_gap}] [lindex $below 1]]} "$name stands right under [[lindex $below 4] getName]"
  }
  set pins_west [expr {$orient eq "R0"}]
  set gap 1e9
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$oy0 >= $y1 || $oy1 <= $y0} {
      continue
    }
    if {$pins_west && $ox1 <= $x0 + 0.01} {
      set gap [expr {min($gap, $x0 - $ox1)}]
    } elseif {!$pins_west && $ox0 >= $x1 - 0.01} {
      set gap [expr {min($gap, $ox0 - $x1)}]
    }
  }
  if {$gap == 1e9} {
    set gap [expr {$pins_west ? $x0 - $core_left : $core_right - $x1}]
  }
  check {$gap >= 0.9 * $channel_width} [format "%s pins face a channel of %.1f um" $name $gap]
}

# Keep-outs
# No row lies under a macro or its halo, and no placed cell overlaps one.
set halo_boxes [lmap entry $boxes {
  lassign $entry x0 y0 x1 y1
  list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] \
    [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]
}]
proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
      return 1
    }
  }
  return 0
}
set bad_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $halo_boxes]} {
    incr bad_rows
  }
}
check {$bad_rows == 0} "no row in a macro halo ($bad_rows found)"
if {$is_placed} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[overlaps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $halo_boxes]} {
      incr intruders
    }
  }
  check {$intruders == 0} "no cell in a macro halo ($intruders found)"
}

# Pins
# AXI on the west edge, pixels on the east edge and the rest on the south
# edge, each side on its own layers, with the clocks near the middle.
proc reaches_clock_pin {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        return 1
      }
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return 0
    }
    set net $next
  }
  return 0
}
set clock_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [reaches_clock_pin [$bterm getNet]]} {
    lappend clock_ports [$bterm getName]
  }
}
set wrong_side {}
set wrong_layer {}
set far_clocks {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match m_axi_* $name]} {
    set side west
  } elseif {[string match pix_* $name]} {
    set side east
  } else {
    set side south
  }
  set layers [expr {$side eq "south" ? $pin_layers_vertical : $pin_layers_horizontal}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      set actual [expr {$x < 0.5 ? "west" : $x > $die_width - 0.5 ? "east" : $y < 0.5 ? "south" : $y > $die_height - 0.5 ? "north" : "inside"}]
      if {$actual ne $side} {
        lappend wrong_side "$name ($actual)"
      }
      if {[[$box getTechLayer] getName] ni $layers} {
        lappend wrong_layer "$name ([[$box getTechLayer] getName])"
      }
      if {$name in $clock_ports && abs($x - $die_width / 2) > $clock_pin_span} {
        lappend far_clocks $name
      }
    }
  }
}
check {[llength $wrong_side] == 0} "pin sides [lrange $wrong_side 0 4]"
check {[llength $wrong_layer] == 0} "pin layers [lrange $wrong_layer 0 4]"
check {[llength $clock_ports] > 0 && [llength $far_clocks] == 0} "clock pins $clock_ports near the middle of the south edge"

# Layers
# Signals route up to M7 and only the supply nets have wires on M8 and M9.
set top_signal [lindex [split $signal_layers -] 1]
check {$top_signal eq "M7"} "signal routing up to $top_signal"
foreach layer $supply_only_layers {
  set supply_wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
          if {[$net getSigType] in {POWER GROUND}} {
            incr supply_wires
          } else {
            fail "signal net [$net getName] has a wire on $layer"
          }
        }
      }
    }
  }
  check {$supply_wires > 0} "$layer carries the supply mesh ($supply_wires straps)"
}

# Scan chains
# Each chain runs from its scan input through SI pins, and buffers that
# repair put in, to its scan output. Every scan flop lies on exactly one
# chain, a chain keeps to one clock, and a synchronizer's first stage shifts
# only into its own second stage.
proc next_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

if {$is_placed} {
  # Spare flops are scan flops too, but they come in after stitching, stay
  # off every chain and have their clock tied, so they are not counted.
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[string match "[lindex $scan_swap 1]*" [[$inst getMaster] getName]]} {
      if {[string match "$spare_prefix*" [$inst getName]]} {
        incr spare_flops
      } else {
        incr scan_flops
      }
    }
  }
  set expected [list]
  dict for {clock count} $chains_by_clock {
    for {set i 0} {$i < $count} {incr i} {
      lappend expected $clock
    }
  }
  set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] "$scan_in_port\\\[*"]]
  check {$chain_count == [llength $expected]} "$chain_count scan inputs for [llength $expected] chains"
  set on_chains {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set clocks {}
    set length 0
    set previous ""
    set end ""
    set problem ""
    while {$problem eq "" && $end eq ""} {
      set loads [next_loads $net]
      if {[llength $loads] != 1} {
        set problem "[llength $loads] shift loads after [expr {$previous eq "" ? "the scan input" : [$previous getName]}]"
        break
      }
      lassign [lindex $loads 0] kind target
      if {$kind eq "port"} {
        set end $target
        break
      }
      set name [$target getName]
      if {[dict exists $on_chains $name]} {
        set problem "$name is on chains [dict get $on_chains $name] and $index"
        break
      }
      if {$previous ne "" && [string first $synchronizer_first_stage [$previous getName]] >= 0} {
        set partner [string map [list $synchronizer_first_stage $synchronizer_second_stage] [$previous getName]]
        if {$name ne $partner} {
          set problem "first stage [$previous getName] shifts into $name"
          break
        }
      }
      dict set on_chains $name $index
      dict set clocks [clock_port $target] 1
      incr length
      set previous $target
      set net [[$target findITerm QN] getNet]
    }
    if {$problem eq "" && [string first $synchronizer_first_stage [$previous getName]] >= 0} {
      set problem "ends on first stage [$previous getName]"
    }
    set clock [lindex $expected $index]
    check {$problem eq "" && $end eq "$scan_out_port\[$index\]" && [dict keys $clocks] eq [list $clock]} \
      "chain $index: $length flops on [dict keys $clocks] (expected $clock) to $end $problem"
  }
  check {[dict size $on_chains] == $scan_flops} \
    "[dict size $on_chains] of $scan_flops scan flops on chains, $spare_flops spare flops left out"
}

puts "check_floorplan: $checks passed, $faults failed on $env(CHECK_DB)"
if {$faults > 0} {
  exit 1
}
