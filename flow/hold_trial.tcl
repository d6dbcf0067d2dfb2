# Hold repair of the clock tree stage on its saved tree, one trial a session

source [file join [file dirname [info script]] load.tcl]
set trial $env(HOLD_TRIAL)
load_design 4_1_cts_tree $timing_corners
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_clocked_constraints

# Cells of the trial
# The flow frees the kit's hold buffers (hold_cells) for its hold repairs; the
# barred trial keeps them out with the other fractional sizes, as the stock
# don't-use list does.
switch $trial {
  flow {
    set freed "HB1xp67 to HB4xp67, L and SL"
  }
  barred {
    set hold_cells {}
    set freed none
  }
  default {
    error "hold_trial: HOLD_TRIAL is flow or barred, not $trial"
  }
}

proc cell_masters {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [$inst getMaster]
  }
  return $cells
}

# Repair as in the stage
set before [cell_masters]
set start [clock milliseconds]
repair_hold
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Cells added and resized
set added 0
set resized 0
set area 0.0
set by_master [dict create]
dict for {name master} [cell_masters] {
  if {![dict exists $before $name]} {
    incr added
    dict incr by_master [$master getName]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  } elseif {[dict get $before $name] ne $master} {
    incr resized
  }
}
set masters [lmap master [lsort -dictionary [dict keys $by_master]] {
  format "%s %d" $master [dict get $by_master $master]
}]

set file [open $env(BUILD)/reports/hold_trial_$trial.txt w]
puts $file [format "%-5s %-30s %6s %8s %9s %15s %14s %9s  %s" trial "cells freed" added resized "area um2" \
  "setup WNS slow" "hold WNS fast" "repair s" "added by master"]
puts $file [format "%-5s %-30s %6d %8d %9.2f %15.1f %14.1f %9.1f  %s" $trial $freed $added $resized $area \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast] $seconds [join $masters {, }]]
close $file
