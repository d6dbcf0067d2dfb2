# Trial metal-only change on the routed block: every spare pin reached
#
# In each group, each spare's output is wired to the first data input of the
# next spare, which is taken off its tie net, and each spare flop's clock pin
# to the clock net of the nearest flop of the function. The changed nets are
# routed incrementally with no cell added or moved. The block is not saved.
# SPARE_REACH_BLOCK names a spare whose output is covered by a routing
# blockage, to see the trial fail.
#
# After a metal-only change the spares it used are left out, and SPARE_USED
# names the change's list of them. Their pins carry the change's nets, and
# rewiring them would undo the change, so the trial shows instead that every
# spare left can still be reached through the change's new wires.

source [file join [file dirname [info script]] load.tcl]
load_design 6_final

set block [ord::get_db_block]
set reports $env(BUILD)/reports
set scan_flop [lindex $scan_swap 1]

proc pins_of {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc data_input {inst} {
  foreach iterm [pins_of $inst INPUT] {
    if {[[$iterm getMTerm] getName] ni {CLK SE SI}} {
      return $iterm
    }
  }
  error "spare reach: [$inst getName] has no data input"
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spares by group, and the clocked flops of the function
array set groups {}
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp "^(${spare_prefix}g\[0-9\]+)_(.*)_\[0-9\]+\$" $name -> group kind]} {
    if {$kind ne "tie"} {
      lappend groups($group) $inst
    }
  } elseif {[string match "${scan_flop}*" $master]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL"} {
      lappend flops [list {*}[centre $inst] $clock]
    }
  }
}
if {[array size groups] == 0} {
  error "spare reach: the block has no spare cells"
}

# Spares used by a change
# A spare is used when an input is off its tie nets or its output drives a net.
proc on_tie {net} {
  foreach iterm [$net getITerms] {
    if {[regexp "^${::spare_prefix}g\[0-9\]+_tie_\[0-9\]+\$" [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
proc is_used {inst} {
  foreach iterm [pins_of $inst INPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![on_tie $net]} {
      return 1
    }
  }
  foreach iterm [pins_of $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 1
    }
  }
  return 0
}
set listed {}
if {[info exists env(SPARE_USED)] && $env(SPARE_USED) ne ""} {
  set file [open $env(SPARE_USED)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^spare\s+(\S+)} $line -> name]} {
      lappend listed $name
    }
  }
  close $file
}
set used {}
foreach group [array names groups] {
  set left {}
  foreach inst $groups($group) {
    if {[is_used $inst]} {
      lappend used [$inst getName]
    } else {
      lappend left $inst
    }
  }
  if {[llength $left] > 0} {
    set groups($group) $left
  } else {
    unset groups($group)
  }
}
set unlisted {}
foreach name $used {
  if {$name ni $listed} {
    lappend unlisted $name
  }
}
set idle {}
foreach name $listed {
  if {$name ni $used} {
    lappend idle $name
  }
}
if {[llength $unlisted] > 0 || [llength $idle] > 0} {
  puts "spare_reach: FAIL used spares that no change lists: [lrange $unlisted 0 9];\
    listed spares still tied and open: [lrange $idle 0 9]"
  error "spare reach: the used spares differ from the change's list"
}
puts "spare reach: [llength $used] spares used by a change are left out"

# The spares and their tie nets are kept from repair by the don't-touch flag,
# which also refuses any change of their pins, so a change takes it off first.
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match "${spare_prefix}*" [$net getName]]} {
    $net setDoNotTouch 0
  }
}

global_route -start_incremental

# Rewiring
set touched [dict create]
set new_nets {}
set spares 0
foreach group [lsort [array names groups]] {
  set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $groups($group)]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $cells $index]
    set next [lindex $cells [expr {($index + 1) % $count}]]
    set input [data_input $next]
    set tie_net [$input getNet]
    if {$tie_net ne "NULL"} {
      dict set touched [$tie_net getName] 1
      $input disconnect
    }
    set net [odb::dbNet_create $block ${group}_reach_$index]
    [lindex [pins_of $inst OUTPUT] 0] connect $net
    $input connect $net
    lappend new_nets $net
    incr spares

    if {[string match "${scan_flop}*" [[$inst getMaster] getName]]} {
      lassign [centre $inst] x y
      set nearest inf
      foreach flop $flops {
        lassign $flop flop_x flop_y clock
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set leaf $clock
        }
      }
      set clock_pin [$inst findITerm CLK]
      dict set touched [[$clock_pin getNet] getName] 1
      $clock_pin disconnect
      $clock_pin connect $leaf
      dict set touched [$leaf getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "spare reach: [llength $new_nets] new nets from $spares spare outputs, [dict size $touched] nets rerouted"

# Blocked output, for the failing trial
if {[info exists env(SPARE_REACH_BLOCK)] && $env(SPARE_REACH_BLOCK) ne ""} {
  set inst [$block findInst $env(SPARE_REACH_BLOCK)]
  if {$inst eq "NULL"} {
    error "spare reach: no spare $env(SPARE_REACH_BLOCK)"
  }
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "spare reach: [$inst getName] covered by a routing blockage on M1 to M4"
}
global_route -end_incremental

# Route and judge
set_thread_count $eco_route_threads
set routed [expr {![catch {detailed_route -output_drc $reports/6_spare_reach_drc.rpt -verbose 1} message]}]
set_thread_count $env(THREADS)
if {!$routed} {
  puts "spare reach: the router stopped: $message"
}
set open {}
foreach net $new_nets {
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
set markers 0
if {$routed} {
  drt::check_drc -output_file $reports/6_spare_reach_drc.rpt
  set file [open $reports/6_spare_reach_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}

set report [open $reports/6_spare_reach.txt w]
puts $report "Trial metal-only change: every spare output wired to the next spare's input, every spare flop clocked from the nearest leaf"
puts $report [format "groups %d  spare outputs wired %d  nets rerouted %d  spares left out as used %d" \
  [array size groups] $spares [dict size $touched] [llength $used]]
puts $report [format "router %s  violations %d  unrouted nets %d %s" [expr {$routed ? "finished" : "stopped"}] \
  $markers [llength $open] [lrange $open 0 9]]
close $report
set file [open $reports/6_spare_reach.txt]
puts [read $file]
close $file

set summary "$spares spare outputs in [array size groups] groups wired, [llength $used] used spares left out,\
  $markers router violations, [llength $open] unrouted nets"
if {!$routed || $markers > 0 || [llength $open] > 0} {
  puts "spare_reach: FAIL $summary"
  error "spare reach: the router did not reach every spare pin"
}
puts "spare_reach: PASS $summary"
