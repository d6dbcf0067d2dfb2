# Scan chains stitched by location after global placement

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
  dict lappend units_by_clock $clock [list $x $y $unit]
}

# Order by location
# The units of a clock are cut into vertical stripes of equal count, one a
# chain, west to east. Each chain runs north through the west half of its
# stripe and back south through the east half, so that it starts and ends by
# the scan pins on the south edge.
proc stripe_order {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set north [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $units $half end]]
  concat $north $south
}
set chains {}
dict for {clock count} $chains_by_clock {
  if {![dict exists $units_by_clock $clock]} {
    error "scan stitch: no scan flops on $clock"
  }
  set units [lsort -integer -index 0 [dict get $units_by_clock $clock]]
  set total [llength $units]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    lappend chains [list $clock [stripe_order [lrange $units $first $last]]]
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
puts $report "chain  clock      flops  first / last"
set index 0
foreach chain $chains {
  lassign $chain clock units
  set head [$block findBTerm "$scan_in_port\[$index\]"]
  set tail [$block findBTerm "$scan_out_port\[$index\]"]
  set previous [$head getNet]
  set length 0
  foreach unit $units {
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
  puts $report [format "%5d  %-9s  %5d  %s / %s" $index $clock $length $first $last]
  incr index
}
close $report
close $order
set file [open $env(BUILD)/reports/3_2_scan_chains.rpt]
puts [read $file]
close $file

write_db $env(BUILD)/3_2_scan_stitch.odb
