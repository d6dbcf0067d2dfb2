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

proc is_gate {inst} {
  expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}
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
  global clock_buffer_sizes clock_gate_sizes
  if {![regexp {^(BUF[^_]+|ICG[^_]+)(_ASAP7_75t_(SL|L))$} [$master getName] -> kind flavour]} {
    return ""
  }
  set sizes [expr {[string match ICG* $kind] ? $clock_gate_sizes : $clock_buffer_sizes}]
  set size [lsearch -exact $sizes $kind]
  if {$size < 0 || $size == [llength $sizes] - 1} {
    return ""
  }
  if {[string match ICG* $kind] && [$master findMTerm GCLK] eq "NULL"} {
    return ""
  }
  return [lindex $sizes [expr {$size + 1}]]$flavour
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# Nets of a clock network, from a clock port's net through buffers and the
# gates' clock pins to the registers and macros
proc clock_network_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ([[$inst getMaster] isSequential] && ![is_gate $inst])} {
      continue
    }
    if {[is_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[clock_network_nets [$output getNet]]
      }
    }
  }
  return $nets
}
# A cell whose input net is driven by a cell of the largest size, with edges
# already within 5 ps of the slew aim. The last slew repair of the tree stage
# leaves it alone, since its larger pin would slow that net past what any
# repair could take back. On 1.7's placement the root buffer's far pins see
# 57 ps.
proc feeds_full_net {inst} {
  global clock_repair_slew
  set input [clock_input_iterm $inst]
  if {$input eq ""} {
    return 0
  }
  set driver [net_driver [$input getNet]]
  if {$driver eq "" || [next_size [$driver getMaster]] ne ""} {
    return 0
  }
  expr {[net_slew [$input getNet]] > $clock_repair_slew - 5.0}
}

# Slow edges inside the tree
# The builder holds only the registers' clock pins of its own trees to the
# slew aim, and the own levels are sized by an estimate of their load. Every
# driver in the clock networks whose load sees an edge slower than the repair's
# aim at SS, with the cells at legal places, is given the next larger size of
# its kind, up to the largest, in rounds until none is. The aim lies under
# the limit by what the last legalization may move.
proc repair_clock_slew {{spare_full_nets 0}} {
  global clock_repair_rounds clock_repair_slew
  set block [ord::get_db_block]
  set db [ord::get_db]
  detailed_placement
  estimate_parasitics -placement
  for {set round 0} {$round < $clock_repair_rounds} {incr round} {
    set resized 0
    set nets {}
    foreach clock {core_clk cfg_clk} {
      lappend nets {*}[clock_network_nets [[$block findBTerm $clock] getNet]]
    }
    foreach net $nets {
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
      if {$slowest > $clock_repair_slew && !($spare_full_nets && [feeds_full_net [$source getInst]])} {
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
}
# Skew between core_clk register pairs
# The timer's worst skew over register pairs that a path joins, with the
# derates and the common-path credit and without the uncertainty. The clock
# gates' enable checks and the SRAMs are left out, since a gate is clocked
# ahead of its registers by design and each SRAM leads the registers that
# drive it by its tap. Returns {skew source target}. The caller reads the
# constraints again behind it.
proc register_pair_skew {kind scene} {
  global bank_macro mesh_macro macro_clock_pin
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set arcs {}
  foreach pin {ENA SE} {
    lappend arcs [list CLK $pin [get_lib_cells */ICG*]]
  }
  foreach macro [list $bank_macro $mesh_macro] {
    foreach lib_pin [get_lib_pins */$macro/*] {
      set name [get_property $lib_pin name]
      if {$name ne $macro_clock_pin} {
        lappend arcs [list $macro_clock_pin $name [get_lib_cells */$macro]]
      }
    }
  }
  foreach arc $arcs {
    lassign $arc from to cells
    set_disable_timing -from $from -to $to $cells
  }
  with_output_to_variable text {report_clock_skew -$kind -clock core_clk -scenes $scene -digits 1}
  foreach arc $arcs {
    lassign $arc from to cells
    unset_disable_timing -from $from -to $to $cells
  }
  if {![regexp {(\S+) source latency (\S+)} $text -> source_latency source] ||
      ![regexp {(\S+) target latency (\S+)} $text -> target_latency target] ||
      ![regexp "(\\S+) $kind skew" $text -> skew]} {
    error "no $kind skew in the timer's report: $text"
  }
  list $skew $source $target
}

# Balance by delay
# Every buffer and stage gate of core_clk is a node. Macros, their stubs and
# gates, and the root gate are not. A node whose loads include registers is a
# leaf driver, one that drives a leaf driver is a first-level node, and the
# rest are upper nodes. Upper nodes are matched, level by level, to the median
# delay of their level from their input to their loads' inputs, so that the
# shared part of the tree adds no spread and keeps clean edges. First-level
# nodes and then leaf drivers take the size and Vt that brings the mean late
# arrival of their registers nearest the target, which takes out what the
# levels above left. No cell is added for delay alone: on 1.7's placement 98
# delay cells added 0.38 mW to the tree's estimate and narrowed the pairwise
# skew by less than 2 ps (run r38).
proc clock_variants {master {sizes ""}} {
  global clock_balance_buffers clock_balance_gates
  set name [$master getName]
  if {![regexp {^(BUF[^_]+|ICG[^_]+)_ASAP7_75t_(SL|L)$} $name -> kind flavour]} {
    return {}
  }
  if {$sizes eq ""} {
    set sizes [expr {[string match ICG* $kind] ? $clock_balance_gates : $clock_balance_buffers}]
  }
  if {$kind ni $sizes} {
    return {}
  }
  set variants {}
  foreach size $sizes {
    foreach flavour {SL L} {
      lappend variants ${size}_ASAP7_75t_$flavour
    }
  }
  return $variants
}

# Nodes of the tree: depth, parent, kind and the register clock pins below
proc clock_nodes {clock} {
  global clock_node_depth clock_node_pins clock_node_parent clock_node_kind
  foreach table {clock_node_depth clock_node_pins clock_node_parent clock_node_kind} {
    array unset $table
  }
  set block [ord::get_db_block]
  clock_node_walk [[$block findBTerm $clock] getNet] 0 {} ""
  foreach name [array names clock_node_depth] {
    if {$clock_node_kind($name) eq "leaf" && $clock_node_parent($name) ne ""} {
      set parent $clock_node_parent($name)
      if {$clock_node_kind($parent) eq "upper"} {
        set clock_node_kind($parent) first
      }
    }
  }
  array names clock_node_depth
}

proc clock_node_walk {net depth above driver} {
  global clock_node_depth clock_node_pins clock_node_parent clock_node_kind root_clock_gate
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [string match macro_clock* $name]} {
      continue
    }
    set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
    if {[$master isSequential] && !$gate} {
      set pin [sta_pin $iterm]
      foreach node $above {
        lappend clock_node_pins($node) $pin
      }
      if {$driver ne ""} {
        set clock_node_kind($driver) leaf
      }
      continue
    }
    if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set output [[output_iterm $inst] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set below $above
    set next_driver ""
    if {$name ne $root_clock_gate && [llength [clock_variants $master]] > 0} {
      set clock_node_depth($name) [expr {$depth + 1}]
      set clock_node_pins($name) {}
      set clock_node_parent($name) [lindex $above end]
      set clock_node_kind($name) upper
      lappend below $name
      set next_driver $name
    }
    clock_node_walk $output [expr {$depth + 1}] $below $next_driver
  }
}

proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc clock_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return ""
}

# Delay of a node from its input to the mean of its loads' inputs
proc stage_delay {inst} {
  set loads {}
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta_pin $iterm]
    }
  }
  expr {[mean_late_arrival $loads] - [get_property [sta_pin [clock_input_iterm $inst]] arrival_max_rise]}
}

# Slowest edge at the loads of a net
proc net_slew {net} {
  set slowest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slowest [expr {max($slowest, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return $slowest
}

# The variant of a node whose figure (a script of the instance) comes nearest
# the aim. Each is held to the slew aim on its own net and on the nets of the
# cells that it drives, since a slower edge into a cell slows the edge out of
# it, or to the slowest edge there before the swap where that was already
# slower. On its driver's net it is held to the limit less a margin, which the
# slew repair of the next round takes back to the aim by a larger driver, and
# to the aim where the driver is of the largest size.
proc balance_node {inst figure aim {sizes ""} {faster_only 0}} {
  global clock_repair_slew clock_balance_driver_slew clock_balance_tolerance
  set db [ord::get_db]
  set start [$inst getMaster]
  set start_figure [{*}$figure $inst]
  set output [[output_iterm $inst] getNet]
  set input [[clock_input_iterm $inst] getNet]
  set slew_bound [expr {max($clock_repair_slew, [net_slew $output])}]
  set below {}
  foreach iterm [$output getITerms] {
    set child [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$child getMaster] isSequential] && [output_iterm $child] ne ""} {
      set net [[output_iterm $child] getNet]
      if {$net ne "NULL"} {
        lappend below [list $net [expr {max($clock_repair_slew, [net_slew $net])}]]
      }
    }
  }
  set driver_bound [expr {max($clock_balance_driver_slew, [net_slew $input])}]
  set driver [net_driver $input]
  if {$driver eq "" || [next_size [$driver getMaster]] eq ""} {
    set driver_bound [expr {max($clock_repair_slew, [net_slew $input])}]
  }
  set trials [list [list $start [expr {abs($start_figure - $aim)}]]]
  foreach variant [clock_variants $start $sizes] {
    if {$variant eq [$start getName]} {
      continue
    }
    set master [$db findMaster $variant]
    $inst swapMaster $master
    if {[net_slew $output] > $slew_bound || [net_slew $input] > $driver_bound || ![edges_within $below]} {
      continue
    }
    set value [{*}$figure $inst]
    if {$faster_only && $value > $start_figure} {
      continue
    }
    lappend trials [list $master [expr {abs($value - $aim)}]]
  }

  # Of the variants within the tolerance, or within 0.3 ps of the best where
  # none is, the smallest, for the clock's power, then SLVT before LVT, whose
  # early arrival lies nearer its late one, then the cell as it was
  set best_error [tcl::mathfunc::min {*}[lmap trial $trials {lindex $trial 1}]]
  set window [expr {max($best_error + 0.3, $clock_balance_tolerance)}]
  set best ""
  foreach trial $trials {
    lassign $trial master error
    if {$error > $window} {
      continue
    }
    set key [list [$master getWidth] [expr {![string match *_SL [$master getName]]}] [expr {$master ne $start}]]
    if {$best eq "" || [key_before $key $best_key]} {
      set best $master
      set best_key $key
    }
  }
  $inst swapMaster $best
  expr {$best ne $start}
}

proc edges_within {nets} {
  foreach entry $nets {
    lassign $entry net bound
    if {[net_slew $net] > $bound} {
      return 0
    }
  }
  return 1
}

proc key_before {first second} {
  foreach a $first b $second {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}

proc register_arrival {inst} {
  mean_late_arrival $::clock_node_pins([$inst getName])
}

proc mean_early_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# How far a leaf driver's registers lie from the targets, late or early,
# whichever is farther. A slower cell of small size or LVT takes the early
# arrival less far than the late, and widens what a register pair loses when
# the launch is late and the capture early.
proc register_error {inst} {
  global clock_node_pins balance_late_target balance_early_target
  set pins $clock_node_pins([$inst getName])
  expr {max(abs([mean_late_arrival $pins] - $balance_late_target), abs([mean_early_arrival $pins] - $balance_early_target))}
}

# Latest of the mean arrivals of the leaf drivers below a first-level node
proc latest_leaf_arrival {inst} {
  set latest 0.0
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [info exists ::clock_node_pins($name)] && [llength $::clock_node_pins($name)] > 0} {
      set latest [expr {max($latest, [mean_late_arrival $::clock_node_pins($name)])}]
    }
  }
  return $latest
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc balance_clock_tree {clock target early_target} {
  global balance_late_target balance_early_target
  set balance_late_target $target
  set balance_early_target $early_target
  global clock_balance_rounds clock_balance_tolerance clock_balance_driver_slew clock_repair_slew
  global clock_node_depth clock_node_pins clock_node_kind
  set block [ord::get_db_block]
  set driver_slew $clock_balance_driver_slew
  for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    # The last round holds every net to the slew aim, so that no later
    # repair undoes its balance
    if {$round > 0} {
      repair_clock_slew
    }
    if {$round == $clock_balance_rounds - 1} {
      set clock_balance_driver_slew $clock_repair_slew
    }
    estimate_parasitics -placement
    set nodes [clock_nodes $clock]
    set changed 0

    # Upper levels by stage delay, in the first round, and then faster where
    # their registers are late
    set depths [lsort -integer -unique [lmap name $nodes {set clock_node_depth($name)}]]
    foreach depth $depths {
      set level [lmap name $nodes {expr {$clock_node_depth($name) == $depth && $clock_node_kind($name) eq "upper" \
        && [llength $clock_node_pins($name)] > 0 ? [$block findInst $name] : [continue]}}]
      if {$round == 0 && [llength $level] > 1} {
        set aim [median [lmap inst $level {stage_delay $inst}]]
        foreach inst $level {
          if {abs([stage_delay $inst] - $aim) > $clock_balance_tolerance} {
            incr changed [balance_node $inst stage_delay $aim]
          }
        }
      }
      foreach inst $level {
        if {[register_arrival $inst] - $target > $clock_balance_tolerance} {
          incr changed [balance_node $inst register_arrival $target "" 1]
        }
      }
    }

    # First-level nodes bring their latest leaf driver to the target, and the
    # leaf drivers then their registers, the earlier ones slowed
    foreach kind {first leaf} {
      foreach name [lsort -command {apply {{a b} {expr {$::clock_node_depth($a) - $::clock_node_depth($b)}}}} $nodes] {
        if {$clock_node_kind($name) ne $kind || [llength $clock_node_pins($name)] == 0} {
          continue
        }
        set inst [$block findInst $name]
        if {$kind eq "first" && abs([latest_leaf_arrival $inst] - $target) > $clock_balance_tolerance} {
          incr changed [balance_node $inst latest_leaf_arrival $target]
        }
        if {$kind eq "leaf" && [register_error $inst] > $clock_balance_tolerance} {
          incr changed [balance_node $inst register_error 0.0]
        }
      }
    }

    detailed_placement
    estimate_parasitics -placement
    set all [dict create]
    foreach name $nodes {
      foreach pin $clock_node_pins($name) {
        dict set all [get_full_name $pin] $pin
      }
    }
    set arrivals [lmap pin [dict values $all] {get_property $pin arrival_max_rise}]
    puts [format "cts: balance round %d: %d cells changed, registers %.1f to %.1f ps, mean %.1f ps against %.1f ps" \
      [expr {$round + 1}] $changed [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $target]
  }
  set clock_balance_driver_slew $driver_slew
}
