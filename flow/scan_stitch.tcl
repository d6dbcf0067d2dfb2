# Scan chains stitched by clock gate and location after global placement

source [file join [file dirname [info script]] load.tcl]
load_stage 3_1_global_place

set block [ord::get_db_block]
set scan_flop [lindex $scan_swap 1]

# Clock of each scan flop
# The clock pin's net is followed back through clock gates and buffers to
# the clock port.
proc clock_port {net} {
  global clock_of_net
  set start [$net getName]
  if {[info exists clock_of_net($start)]} {
    return $clock_of_net($start)
  }
  set port ""
  while {$port eq ""} {
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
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
      break
    }
    set net $next
  }
  set clock_of_net($start) $port
  return $port
}

# Clock gate of each scan flop
# Before the tree the clock pin's net comes straight from a gate's GCLK, or
# is the clock port's own net.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Units of a chain
# A synchronizer's first stage shifts straight into its own second stage, so
# the first stage feeds nothing but the next flop of its synchronizer and no
# chain ends on it.
set flops {}
foreach inst [$block getInsts] {
  if {[string match "$scan_flop*" [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set units_by_clock {}
dict for {name inst} $flops {
  if {[string first $synchronizer_second_stage $name] >= 0} {
    set first_name [string map [list $synchronizer_second_stage $synchronizer_first_stage] $name]
    if {![dict exists $flops $first_name]} {
      error "scan stitch: second stage $name has no first stage"
    }
    continue
  }
  set unit [list $inst]
  if {[string first $synchronizer_first_stage $name] >= 0} {
    set second_name [string map [list $synchronizer_first_stage $synchronizer_second_stage] $name]
    if {![dict exists $flops $second_name]} {
      error "scan stitch: no second stage $second_name for $name"
    }
    lappend unit [dict get $flops $second_name]
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains_by_clock $clock]} {
    error "scan stitch: $name is clocked by '$clock', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend units_by_clock $clock [list $x $y $unit [clock_driver [[$inst findITerm CLK] getNet]]]
}

# Groups by clock gate
# Flops behind one clock gate share a leaf of the tree, or a few leaves close
# together, so a link inside a group sees almost no skew. A link between two
# groups sees the skew between two branches of the tree and in shift mostly
# needs hold buffers, so the chains change group as seldom as they can. A group
# larger than scan_group_size (the root gate's and the ungated flops) is halved
# across its longer side until each part fits, as the tree builder clusters
# its leaves by location too.
proc split_group {units} {
  if {[llength $units] <= $::scan_group_size} {
    return [list $units]
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set units [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $units]
  set half [expr {[llength $units] / 2}]
  concat [split_group [lrange $units 0 $half-1]] [split_group [lrange $units $half end]]
}

# Order by group and location
# The groups of a clock are cut by their centres into vertical stripes of
# equal count, two a chain, west to east. The order runs north through one
# stripe and back south through the next, group after group, and every chain
# takes an equal share of it, so that it starts and ends by the scan pins on
# the south edge. Inside a group each unit is followed by the nearest one
# left, starting from the one nearest the previous group's last (or the south
# edge), because a gate's flops can be spread wide and a long shift wire loads
# a functional output.
proc nearest_order {units x y} {
  set order {}
  while {[llength $units] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend order $unit
    set units [lreplace $units $best $best]
    lassign $unit x y
  }
  return $order
}
proc group_order {groups stripes} {
  set placed {}
  set total 0
  foreach group $groups {
    set size [llength $group]
    set x [expr {[tcl::mathop::+ {*}[lmap unit $group {lindex $unit 0}]] / double($size)}]
    set y [expr {[tcl::mathop::+ {*}[lmap unit $group {lindex $unit 1}]] / double($size)}]
    lappend placed [list $x $y $group]
    incr total $size
  }
  set by_stripe {}
  set done 0
  foreach entry [lsort -real -index 0 $placed] {
    set size [llength [lindex $entry 2]]
    dict lappend by_stripe [expr {($done + $size / 2) * $stripes / $total}] $entry
    incr done $size
  }
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    if {![dict exists $by_stripe $stripe]} {
      continue
    }
    set direction [expr {$stripe % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -real $direction -index 1 [dict get $by_stripe $stripe]] {
      lassign $entry x y group
      if {[llength $order] > 0} {
        lassign [lindex $order end] x y
      } else {
        set y 0
      }
      lappend order {*}[nearest_order $group $x $y]
    }
  }
  return $order
}
set chains {}
dict for {clock count} $chains_by_clock {
  if {![dict exists $units_by_clock $clock]} {
    error "scan stitch: no scan flops on $clock"
  }
  set by_gate {}
  foreach unit [dict get $units_by_clock $clock] {
    dict lappend by_gate [lindex $unit 3] $unit
  }
  set groups {}
  dict for {gate units} $by_gate {
    lappend groups {*}[split_group $units]
  }
  set units [group_order $groups [expr {2 * $count}]]
  set total [llength $units]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [list $clock [lrange $units $first $last]]
  }
}
if {[llength $chains] != [llength [get_ports $scan_in_port*]]} {
  error "scan stitch: [llength $chains] chains for [llength [get_ports $scan_in_port*]] scan inputs"
}

# Stitching
proc output_net {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  $output getNet
}
proc drop_if_dead {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

set report [open $env(BUILD)/reports/3_2_scan_chains.rpt w]
set order [open $env(BUILD)/reports/3_2_scan_chains.txt w]
puts $report "chain  clock      flops  gate changes  first / last"
set index 0
foreach chain $chains {
  lassign $chain clock units
  set head [$block findBTerm "$scan_in_port\[$index\]"]
  set tail [$block findBTerm "$scan_out_port\[$index\]"]
  set previous [$head getNet]
  set length 0
  set changes 0
  set gate [lindex $units 0 3]
  foreach unit $units {
    if {[lindex $unit 3] ne $gate} {
      incr changes
      set gate [lindex $unit 3]
    }
    foreach inst [lindex $unit 2] {
      set shift_in [$inst findITerm SI]
      if {[$shift_in getNet] ne "NULL"} {
        $shift_in disconnect
      }
      $shift_in connect $previous
      set previous [output_net $inst]
      puts $order "$index [$inst getName]"
      incr length
    }
  }
  set old [$tail getNet]
  $tail disconnect
  $tail connect $previous
  if {$old ne "NULL"} {
    drop_if_dead $old
  }
  set first [[lindex $units 0 2 0] getName]
  set last [[lindex $units end 2 end] getName]
  puts $report [format "%5d  %-9s  %5d  %12d  %s / %s" $index $clock $length $changes $first $last]
  incr index
}
close $report
close $order
set file [open $env(BUILD)/reports/3_2_scan_chains.rpt]
puts [read $file]
close $file

write_db $env(BUILD)/3_2_scan_stitch.odb
