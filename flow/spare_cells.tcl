# Spare cell groups where the logic is, after the scan chains are stitched

source [file join [file dirname [info script]] load.tcl]
load_stage 3_2_scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Cells of the function, binned
# Global placement has spread the logic, so a bin's count says where a group
# is needed. Taps and macros are left out.
set columns [expr {int(ceil($core_width / $spare_bin))}]
set rows [expr {int(ceil($core_height / $spare_bin))}]
proc bin_of {x y} {
  global core_x core_y spare_bin columns rows
  set column [expr {min($columns - 1, max(0, int(($x - $core_x) / $spare_bin)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $core_y) / $spare_bin)))}]
  return $column,$row
}
proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    error "spare cells: [$inst getName] is already in the design"
  }
  set bin [bin_of {*}[centre $inst]]
  if {[info exists count($bin)]} {
    incr count($bin)
  } else {
    set count($bin) 1
  }
}
set cell_count 0
foreach bin [array names count] {
  incr cell_count $count($bin)
}

# Reach of a group in bins
# Groups are chosen so that every bin centre is within spare_design_reach of
# one, which leaves room for the bin's own size, the group's size and
# legalization inside the limit of spare_reach.
set reach_bins [expr {int($spare_design_reach / $spare_bin)}]
set offsets {}
for {set dx -$reach_bins} {$dx <= $reach_bins} {incr dx} {
  set span [expr {$reach_bins - abs($dx)}]
  for {set dy -$span} {$dy <= $span} {incr dy} {
    lappend offsets $dx $dy
  }
}
array set uncovered [array get count]
proc gain {bin} {
  global offsets uncovered
  lassign [split $bin ,] column row
  set total 0
  foreach {dx dy} $offsets {
    set other [expr {$column + $dx}],[expr {$row + $dy}]
    if {[info exists uncovered($other)]} {
      incr total $uncovered($other)
    }
  }
  return $total
}
proc cover {bin} {
  global offsets uncovered
  lassign [split $bin ,] column row
  foreach {dx dy} $offsets {
    unset -nocomplain uncovered([expr {$column + $dx}],[expr {$row + $dy}])
  }
}

# Groups at the port registers
# Each edge's port registers get a group at their mean location, in the
# nearest bin that holds logic, so that a fix at an interface finds spares
# beside it. A port register is a flop within three cells of logic of the
# port. Scan and reset ports reach nearly every flop, and are left out.
proc edge_of {bterm} {
  global core
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {abs($x - [$core xMin])}] east [expr {abs($x - [$core xMax])}] \
    south [expr {abs($y - [$core yMin])}] north [expr {abs($y - [$core yMax])}]]
  set best ""
  set nearest inf
  foreach {edge distance} $distances {
    if {$distance < $nearest} {
      set nearest $distance
      set best $edge
    }
  }
  return $best
}
proc registers_near {net direction} {
  set registers {}
  set nets [list $net]
  set seen [dict create]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[[$inst getMaster] isSequential]} {
          lappend registers $inst
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
            continue
          }
          if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next $other_net
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}
array set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[string match scan_* [$bterm getName]] || [string match reset_* [$bterm getName]]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  foreach inst [registers_near $net $direction] {
    set port_registers([edge_of $bterm],[$inst getName]) [centre $inst]
  }
}

set groups {}
foreach edge {west south east north} {
  set names [array names port_registers $edge,*]
  if {[llength $names] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set registers [llength $names]
  foreach name $names {
    lassign $port_registers($name) x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [split [bin_of [expr {$sum_x / $registers}] [expr {$sum_y / $registers}]] ,] column row
  set best ""
  set nearest inf
  foreach bin [lsort [array names count]] {
    lassign [split $bin ,] other_column other_row
    set distance [expr {abs($other_column - $column) + abs($other_row - $row)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $bin
    }
  }
  puts [format "spare cells: %d port registers on the %s edge, group at bin %s" $registers $edge $best]
  lappend groups $best
  cover $best
}

# Greedy cover of the rest
# Each new group goes where it reaches the most cells not yet within reach of
# one; only the gains near the last group change.
array set gains {}
foreach bin [array names count] {
  set gains($bin) [gain $bin]
}
while {[array size uncovered] > 0} {
  set best ""
  set best_gain 0
  foreach bin [lsort [array names gains]] {
    if {$gains($bin) > $best_gain} {
      set best_gain $gains($bin)
      set best $bin
    }
  }
  if {$best eq ""} {
    error "spare cells: [array size uncovered] bins of logic cannot be reached"
  }
  lappend groups $best
  cover $best
  lassign [split $best ,] column row
  foreach bin [array names gains] {
    lassign [split $bin ,] other_column other_row
    if {abs($other_column - $column) + abs($other_row - $row) <= 2 * $reach_bins} {
      set gains($bin) [gain $bin]
    }
  }
}

# Groups beyond the cover
# The stock of spares is held at spare_min_groups whatever the cover needs on
# a placement. Each further group goes to the bin of logic farthest from every
# group, the fullest bin on a tie.
set covering [llength $groups]
while {[llength $groups] < $spare_min_groups} {
  set best ""
  set best_distance -1
  set best_count 0
  foreach bin [lsort [array names count]] {
    lassign [split $bin ,] column row
    set distance inf
    foreach group $groups {
      lassign [split $group ,] group_column group_row
      set distance [expr {min($distance, abs($column - $group_column) + abs($row - $group_row))}]
    }
    if {$distance > $best_distance || ($distance == $best_distance && $count($bin) > $best_count)} {
      set best $bin
      set best_distance $distance
      set best_count $count($bin)
    }
  }
  if {$best_distance <= 0} {
    error "spare cells: no bin of logic is left for group [expr {[llength $groups] + 1}]"
  }
  lappend groups $best
}
puts "spare cells: [llength $groups] groups for $cell_count cells, $covering of them for the cover"

# Group contents
# Every input is tied low, a tie cell feeding at most spare_tie_fanout pins,
# and every output is left open. A tie net is named apart from its cell,
# since a netlist keeps nets and cells in one name space. Each tie cell is placed ahead of the cells
# it feeds, so its net stays short. The cells are set in a block a few rows
# tall around the group's centre, and detailed placement legalizes them.
proc kind_of {master_name} {
  regexp {^([A-Z0-9]+?)x} $master_name -> kind
  string tolower $kind
}
proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}
proc output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return [$mterm getName]
    }
  }
  error "spare cells: [$master getName] has no output"
}

set tie_master [$db findMaster $spare_tie_cell]
set tie_output [output_pin $tie_master]
set site_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set dbu [$block getDbUnitsPerMicron]

set report [open $env(BUILD)/reports/3_3_spare_cells.txt w]
puts $report "# Spare cell groups of the spare cell stage (flow/spare_cells.tcl): the mix"
puts $report "# of one group, its tie cells, and each group's designed centre in um"
puts $report "prefix $spare_prefix"
puts $report "radius_um $spare_reach"
foreach {master_name number} $spare_group_mix {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spare cells: no master $master_name"
  }
  puts $report "mix $master_name $number"
}

set spares 0
set ties 0
set index 0
foreach bin $groups {
  lassign [split $bin ,] column row
  set centre_x [expr {min($core_x + ($column + 0.5) * $spare_bin, $core_x + $core_width - $spare_bin)}]
  set centre_y [expr {min($core_y + ($row + 0.5) * $spare_bin, $core_y + $core_height - $spare_bin)}]
  set group [format "%sg%02d" $spare_prefix $index]
  incr index

  set cells {}
  foreach {master_name number} $spare_group_mix {
    for {set copy 0} {$copy < $number} {incr copy} {
      lappend cells $master_name [format "%s_%s_%d" $group [kind_of $master_name] $copy]
    }
  }

  set placed {}
  set tie_net ""
  set tie_loads $spare_tie_fanout
  set tie_index 0
  foreach {master_name name} $cells {
    set master [$db findMaster $master_name]
    set pins [input_pins $master]
    set inst [odb::dbInst_create $block $master $name]
    foreach pin $pins {
      if {$tie_loads >= $spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${group}_tie_$tie_index]
        set tie_net [odb::dbNet_create $block ${group}_low_$tie_index]
        incr tie_index
        [$tie findITerm $tie_output] connect $tie_net
        lappend placed $tie
        set tie_loads 0
        incr ties
      }
      [$inst findITerm $pin] connect $tie_net
      incr tie_loads
    }
    lappend placed $inst
    incr spares
  }

  # Block of rows around the centre
  set row_width 0.0
  foreach inst $placed {
    set row_width [expr {$row_width + [microns [[$inst getMaster] getWidth]]}]
  }
  set row_width [expr {$row_width / $spare_group_rows}]
  set x [expr {$centre_x - $row_width / 2}]
  set line 0
  foreach inst $placed {
    set width [microns [[$inst getMaster] getWidth]]
    if {$x + $width > $centre_x + $row_width / 2 + 0.5 && $line < $spare_group_rows - 1} {
      incr line
      set x [expr {$centre_x - $row_width / 2}]
    }
    set y [expr {$centre_y + ($line - $spare_group_rows / 2.0) * $site_height}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
  puts $report [format "group %s %.2f %.2f" $group $centre_x $centre_y]
}
puts $report [format "ties %s %d" $spare_tie_cell [expr {$ties / [llength $groups]}]]
close $report
puts "spare cells: $spares spares and $ties tie cells in [llength $groups] groups"

# Kept as built
# Repair must neither size, buffer nor remove a spare or a tie net. Spare
# flops stay free of the flag, since the tree builder stops on a flagged
# flop; they are on no clock net, so it leaves them alone.
set scan_flop [lindex $scan_swap 1]
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]] && ![string match "${scan_flop}*" [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match "${spare_prefix}*" [$net getName]]} {
    $net setDoNotTouch 1
  }
}

global_connect
check_supply_pins

write_db $env(BUILD)/3_3_spare_cells.odb
