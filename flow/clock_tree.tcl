# Own levels of the clock tree, sourced by the tree stage and the ECO stage
#
# Behind the root gate the tree is built by this script, not by the tree
# builder, so that its size follows the plan and not the placement
# (specification, section Clocking):
#   1. every stage gate drives at most a leaf's load: a gate with more, or with
#      its registers spread wider, is copied, one copy for each run of its
#      registers along the scan chains;
#   2. registers on the root gate's own net get leaf buffers, cut the same way;
#   3. the leaf drivers (gates and leaf buffers) are split into groups of equal
#      count by recursive bisection, one buffer each, level by level, until
#      one root buffer behind the root gate drives the last level.
# The counts of each level follow from the number of leaf drivers and the
# fan-outs of the plan alone.

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Length of a spanning tree over points {x y}, in microns
proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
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

proc bbox_center {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Wire and load of a driver at the center of its loads' box
proc cluster_load {points pin_cap} {
  set wire [spanning_length [concat [list [bbox_center $points]] $points]]
  list $wire [expr {[llength $points] * $pin_cap + $wire * $::clock_wire_cap}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc only_input_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  expr {[llength $nets] == 1 ? [lindex $nets 0] : ""}
}

# Predecessor of every scan register on its chain: name -> name. It is found
# from the register's scan input, through buffers and inverters, and through
# a latch's data input.
proc chain_links {block} {
  set previous [dict create]
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set net [$scan_in getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL" && $net ne ""} {incr depth} {
      set source [net_driver $net]
      if {$source eq ""} {
        break
      }
      if {[[$source getMaster] isSequential]} {
        if {[$source findITerm SI] ne "NULL"} {
          dict set previous [$inst getName] [$source getName]
          break
        }
        set data [$source findITerm D]
        set net [expr {$data eq "NULL" ? "" : [$data getNet]}]
        continue
      }
      set net [only_input_net $source]
    }
  }
  return $previous
}

# Place of every scan register along the chains: name -> {chain position}
proc chain_places {block} {
  set previous [chain_links $block]
  set scan_registers {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend scan_registers $inst
    }
  }
  set next [dict create]
  dict for {name before} $previous {
    dict set next $before $name
  }
  set places [dict create]
  set chain 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scan_registers] {
    set name [$inst getName]
    if {[dict exists $previous $name]} {
      continue
    }
    set position 0
    while {1} {
      dict set places $name [list $chain $position]
      incr position
      if {![dict exists $next $name]} {
        break
      }
      set name [dict get $next $name]
    }
    incr chain
  }
  return $places
}

# Runs of registers along the chains
# The registers, in chain order, are cut into runs whose load and wire stay
# within a leaf's, each run clocked by one driver. Registers off the chains
# come last, by place.
proc register_runs {iterms places max_load max_wire} {
  set keyed {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set name [$inst getName]
    lassign [inst_center $inst] x y
    if {[dict exists $places $name]} {
      lassign [dict get $places $name] chain position
    } else {
      set chain 1000000
      set position [expr {int($x * 1000 + $y)}]
    }
    lappend keyed [list $chain $position $iterm $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set runs {}
  set run {}
  set points {}
  foreach entry $keyed {
    lassign $entry chain position iterm x y
    set trial_points [concat $points [list [list $x $y]]]
    lassign [cluster_load $trial_points $::register_clock_pin_cap] wire load
    if {[llength $run] > 0 && ($load > $max_load || $wire > $max_wire)} {
      lappend runs [list $run $points]
      set run [list $iterm]
      set points [list [list $x $y]]
    } else {
      lappend run $iterm
      set points $trial_points
    }
  }
  if {[llength $run] > 0} {
    lappend runs [list $run $points]
  }
  return $runs
}

proc place_at {inst point} {
  lassign $point x y
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {int(($x - [microns [$master getWidth]] / 2) * $units)}] \
    [expr {int(($y - [microns [$master getHeight]] / 2) * $units)}]
  $inst setPlacementStatus PLACED
}

# Gate copies
# A gate keeps its first run, and each further run gets a copy of the gate on
# the same clock, enable and test enable, at the center of the run.
proc copy_gate {gate runs report} {
  set block [ord::get_db_block]
  set copies 0
  set index 0
  foreach entry $runs {
    lassign $entry run points
    set center [bbox_center $points]
    if {$index == 0} {
      place_at $gate $center
      incr index
      continue
    }
    set name [format "%s_copy%d" [$gate getName] $index]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $run {
      $iterm disconnect
      $iterm connect $net
    }
    place_at $copy $center
    puts $report [format "%-44s %-52s %4d %8.1f %8.1f" [$gate getName] $name [llength $run] {*}$center]
    incr copies
    incr index
  }
  return $copies
}

# Leaf buffers for registers on a net
proc leaf_buffers {net runs buffer} {
  set created {}
  foreach entry $runs {
    lassign $entry run points
    set pins [lmap iterm $run {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set cell [insert_buffer -buffer_cell $buffer -load_pins $pins -location [bbox_center $points] \
      -buffer_name clock_leaf -net_name clock_leaf]
    lappend created $cell
  }
  return $created
}

# Split nodes {pin x y} into a number of groups of equal count, cutting the
# longer side of their box each time
proc split_groups {nodes count} {
  if {$count <= 1 || [llength $nodes] <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set other [expr {3 - $axis}]
  set sorted [lsort -real -index $axis [lsort -real -index $other [lsort -dictionary -index 0 $nodes]]]
  set first_count [expr {($count + 1) / 2}]
  set first_size [expr {int(round(double([llength $nodes]) * $first_count / $count))}]
  concat [split_groups [lrange $sorted 0 [expr {$first_size - 1}]] $first_count] \
    [split_groups [lrange $sorted $first_size end] [expr {$count - $first_count}]]
}

# Clock input capacitance of a clock cell at SS, fF
proc clock_input_cap {master} {
  foreach {pattern cap} $::clock_input_caps {
    if {[string match $pattern $master]} {
      return $cap
    }
  }
  error "cts: no clock input capacitance for $master"
}

# Buffer of a group, sized by its estimated load
proc level_buffer {load} {
  foreach {cell limit} $::clock_level_buffer_loads {
    if {$load <= $limit} {
      return $cell
    }
  }
  return [lindex $::clock_level_buffer_loads end-1]
}

# Levels above the leaf drivers, each node {pin x y cap}; returns the buffers
# by level
# Farthest node from the center of a group's box, in microns
proc group_reach {nodes} {
  lassign [bbox_center [lmap node $nodes {lrange $node 1 2}]] x0 y0
  tcl::mathfunc::max {*}[lmap node $nodes {expr {abs([lindex $node 1] - $x0) + abs([lindex $node 2] - $y0)}}]
}

# A group that reaches farther than the level's bound is halved until it
# does not
proc within_reach {groups reach} {
  set kept {}
  foreach group $groups {
    if {[llength $group] > 1 && [group_reach $group] > $reach} {
      lappend kept {*}[within_reach [split_groups $group 2] $reach]
    } else {
      lappend kept $group
    }
  }
  return $kept
}

proc build_levels {nodes fanouts {level 1}} {
  set levels {}
  foreach fanout $fanouts {
    if {[llength $nodes] <= 1} {
      break
    }
    set count [expr {([llength $nodes] + $fanout - 1) / $fanout}]
    set groups [split_groups $nodes $count]
    if {$level <= [llength $::clock_level_reach]} {
      set groups [within_reach $groups [lindex $::clock_level_reach [expr {$level - 1}]]]
    }
    set next {}
    set cells {}
    foreach group $groups {
      set points [lmap node $group {lrange $node 1 2}]
      set pin_cap [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 3}]] / [llength $group]}]
      lassign [cluster_load $points $pin_cap] wire load
      set cell [level_buffer $load]
      set center [bbox_center $points]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap node $group {lindex $node 0}] \
        -location $center -buffer_name clock_l$level -net_name clock_l$level]
      set input [get_pins [get_full_name $buffer]/A]
      lappend next [list $input {*}$center [clock_input_cap $cell]]
      lappend cells $buffer
    }
    lappend levels $cells
    puts [format "cts: level %d: %d buffers over %d nodes" $level [llength $cells] [llength $nodes]]
    set nodes $next
    incr level
  }
  return $levels
}

# Next size of a clock buffer or gate of the same kind and Vt, or none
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
