# Clock tree, then setup and hold repair at the slow and fast corners

source [file join [file dirname [info script]] load.tcl]
load_stage 3_4_place $timing_corners

set block [ord::get_db_block]
set root_gate [$block findInst $root_clock_gate]
set root_net [[$root_gate findITerm GCLK] getNet]

# Macro clock pins off the net
# As sinks of the tree the macros would be clocked with the registers behind
# the stage gates. Their pins are taken off until the tree stands and are then
# hung on it ahead of those gates. A macro behind its own clock gate is taken
# off with the gate, whose clock pin is then the tap. Placements of releases
# before 1.7 have no macro gates.
set macros {}
set macro_gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm $macro_clock_pin]
  set net [$clock_pin getNet]
  if {$net eq $root_net} {
    $clock_pin disconnect
    lappend macros $inst
    continue
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [[$gate findITerm CLK] getNet] ne $root_net || [llength [$net getITerms]] != 2} {
    error "cts: [$inst getName] is clocked neither behind $root_clock_gate nor by a gate of its own on its net"
  }
  [$gate findITerm CLK] disconnect
  dict set macro_gates [$inst getName] $gate
  lappend macros $inst
}
puts "cts: [llength $macros] macros off the tree, [dict size $macro_gates] of them with their own clock gate"

# Own levels behind the root gate (flow/clock_tree.tcl)
source [file join [file dirname [info script]] clock_tree.tcl]
set places [chain_places $block]
puts "cts: [dict size $places] scan registers placed along the chains"

# Leaf drivers: stage gates
# Every stage gate drives at most a leaf's load and wire. A gate with more is
# copied for each run of its registers along the chains, and every gate goes
# to the center of its run. Spare gates have no clock.
set gate_report [open $env(BUILD)/reports/4_1_clock_gates.txt w]
puts $gate_report [format "%-44s %5s %6s %8s %8s %8s %8s" gate runs flops x_um y_um wire_um load_ff]
set copy_report [open $env(BUILD)/reports/4_1_clock_copies.txt w]
puts $copy_report [format "%-44s %-52s %4s %8s %8s" gate copy flops x_um y_um]
set gates 0
set copies 0
set macro_gate_names [lmap gate [dict values $macro_gates] {$gate getName}]
foreach inst [$block getInsts] {
  if {![is_gate $inst] || $inst eq $root_gate || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  if {[$inst getName] in $macro_gate_names} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {![[$load getMaster] isSequential] || [is_gate $load]} {
      error "cts: [$inst getName] drives [$load getName], which is no register"
    }
    lappend loads $iterm
    lappend points [inst_center $load]
  }
  if {[llength $loads] == 0} {
    continue
  }
  lassign [cluster_load $points $register_clock_pin_cap] wire load
  set runs [register_runs $loads $places $leaf_gate_max_load $leaf_gate_max_wire]
  puts $gate_report [format "%-44s %5d %6d %8.1f %8.1f %8.1f %8.1f" [$inst getName] [llength $runs] [llength $loads] \
    {*}[inst_center $inst] $wire $load]
  incr gates
  incr copies [copy_gate $inst $runs $copy_report]
}
close $gate_report
close $copy_report
puts "cts: $gates stage gates, $copies copies for runs of their registers"

# Leaf drivers: registers on the root gate's own net
set registers {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && ![is_gate [$iterm getInst]]} {
    lappend registers $iterm
  }
}
set runs [register_runs $registers $places $clock_leaf_max_load $clock_leaf_max_wire]
set leaves [leaf_buffers $root_net $runs $clock_leaf_buffer]
puts "cts: [llength $leaves] leaf buffers for [llength $registers] registers behind $root_clock_gate"

# First level above the leaf drivers
# Gates and leaf buffers are grouped apart, so that the drivers of a group are
# of one kind and load.
set gate_nodes {}
set buffer_nodes {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![is_gate $inst]} {
    error "cts: [$inst getName] is still on the root gate's net"
  }
  set node [list [sta_pin $iterm] {*}[inst_center $inst] [clock_input_cap $master]]
  if {[is_gate $inst]} {
    lappend gate_nodes $node
  } else {
    lappend buffer_nodes $node
  }
}
set first_fanout [lindex $clock_level_fanouts 0]
set first [concat {*}[build_levels $gate_nodes [list $first_fanout]] {*}[build_levels $buffer_nodes [list $first_fanout]]]

# Upper levels
# Each group of the level below gets a buffer, until one root buffer is left.
# The root gate moves beside it, so that its net is short.
set nodes {}
foreach cell $first {
  set inst [$block findInst [get_full_name $cell]]
  lappend nodes [list [get_pins [get_full_name $cell]/A] {*}[inst_center $inst] [clock_input_cap [[$inst getMaster] getName]]]
}
set levels [concat [list $first] [build_levels $nodes [lrange $clock_level_fanouts 1 end] 2]]
if {[llength [lindex $levels end]] != 1} {
  error "cts: the plan's fan-outs leave [llength [lindex $levels end]] buffers at the top"
}
set root_buffer [$block findInst [get_full_name [lindex $levels end 0]]]
lassign [inst_center $root_buffer] x y
place_at $root_gate [list [expr {$x - 2.0}] $y]
# The root buffer's net spans the core. Its loads move a share of the way
# toward it, which shares the wire between the root's net and theirs.
foreach cell [lindex $levels end-1] {
  set inst [$block findInst [get_full_name $cell]]
  lassign [inst_center $inst] child_x child_y
  place_at $inst [list [expr {$child_x + $clock_root_pull * ($x - $child_x)}] [expr {$child_y + $clock_root_pull * ($y - $child_y)}]]
}
set own_cells [concat $leaves {*}$levels]
puts "cts: own tree of [llength $own_cells] buffers behind $root_clock_gate: [llength $leaves] leaf, [join [lmap cells $levels {llength $cells}] { }] by level and kind"
global_connect
# The own cells go to legal places before the builder and the timer see them
detailed_placement

# The builder, on the clock ports' nets
# It builds the ungated branch of core_clk to the root gate and its ungated
# registers, and the tree of cfg_clk, balancing each gate by the time behind
# it. Every option that bears on the tree is given here or in the layout
# tool's hooks, and the specification's section Clocking gives the reason.
set port_nets [lmap clock {core_clk cfg_clk} {[[$block findBTerm $clock] getNet] getName}]
set leaf_gates {}
foreach net_name $port_nets {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] && [is_gate [$iterm getInst]]} {
      lappend leaf_gates [[$iterm getInst] getName]
    }
  }
}
if {$clock_leaf_gate_command eq ""} {
  error "cts: the layout tool's hooks give no way to keep the leaf gates"
}
{*}$clock_leaf_gate_command $leaf_gates
# The cells of the own levels and every gate keep their sizes while the
# builder runs, so that each gate's size is the plan's or the slew repair's.
# The spare gates keep the flag that the spare stage gave them, so they are
# left out of this list, whose flag is taken off again after the builder.
set kept {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && ![string match $spare_prefix* [$inst getName]]} {
    lappend kept [$inst getName]
  }
}
lappend kept {*}[lmap cell $own_cells {get_full_name $cell}]
set_dont_touch [get_cells $kept]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $port_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr $clock_ndr {*}$clock_tree_options

unset_dont_touch [get_cells $kept]

# A clock port drives its first buffer over no more wire than it must: the
# buffer moves beside the port's pin, inside the core
set core [$block getCoreArea]
foreach clock {core_clk cfg_clk} {
  set bterm [$block findBTerm $clock]
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  place_at [[lindex $loads 0] getInst] [list [microns $x] [microns $y]]
}

# A moved port buffer whose loads now see a slower edge than the repair's aim,
# even at the largest size, gets a second buffer at the centre of its loads.
# The builder placed its first buffer among the loads, and on one placement of
# 1.6 the cfg_clk buffer at the pin drove four leaf buffers 95 um away at
# 66 ps.
detailed_placement
estimate_parasitics -placement
set largest_buffer [lindex $clock_repair_buffers end]
foreach clock {core_clk cfg_clk} {
  set bterm [$block findBTerm $clock]
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  set first [[lindex $loads 0] getInst]
  set size [[$first getMaster] getName]
  $first swapMaster [[ord::get_db] findMaster $largest_buffer]
  set net [[$first findITerm Y] getNet]
  set pins {}
  set points {}
  set slowest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta_pin $iterm]
      lappend points [inst_center [$iterm getInst]]
      set slowest [expr {max($slowest, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  $first swapMaster [[ord::get_db] findMaster $size]
  if {$slowest <= $clock_repair_slew} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name clock_port_$clock -net_name clock_port_$clock]
  puts [format "cts: %s port buffer drives %d pins at %.1f ps at its largest size, buffer added at %.1f %.1f" \
    $clock [llength $pins] $slowest $x $y]
}

# Balance by delay (flow/clock_tree.tcl)
# The tree's edges are brought within the slew aim first, since the balance
# holds every swap to it. The target is the tree's own mean late arrival at
# its registers before the balance, less the offset by which the routed
# block's mean reads over the tree stage's, so that the port budgets'
# reference stays where the levels put it. The root gate then takes its
# fastest cell, which sets every register earlier by about 7 ps, so that the
# balance reaches the target mostly by slowing early branches with smaller
# cells, which costs the clock no power, rather than by enlarging late ones.
# The macro taps follow, on the balanced arrivals.
repair_clock_slew
set registers [lmap pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  expr {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock] ? [continue] : $pin}
}]
set balance_target [expr {[mean_late_arrival $registers] + $clock_balance_offset}]
set balance_early_target [expr {[mean_early_arrival $registers] + $clock_balance_offset}]
puts [format "cts: balance target %.1f ps, %.1f ps off the mean late arrival over %d registers" $balance_target \
  $clock_balance_offset [llength $registers]]
$root_gate swapMaster [[ord::get_db] findMaster $clock_root_gate_cell]
balance_clock_tree core_clk $balance_target $balance_early_target

# Macro clock pins on the tree
# Each macro should be clocked a stage gate's delay ahead of the registers
# that drive its inputs. It takes the net of the tree, behind the root gate
# and no stage gate, whose arrival at SS comes nearest that, with a cost for
# the distance, and never one that would clock it after those registers. A
# buffer beside the nearest pin of that net keeps the wire off the tree, and
# another beside the clock pin at the macro's north end drives its 25 fF.
# A macro's own gate takes the place of the buffer beside its clock pin, at
# a size and Vt whose delay into the pin is no more than that buffer's, so
# that the tree's nets carry the same taps as before. A net whose driver the
# last slew repair may not enlarge (the largest buffer, or one that feeds the
# root buffer's full net) is taken only where its edges lie 5 ps under the
# slew aim, so the root buffer's net, whose far pins see 57 ps, is never
# taken.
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
proc macro_lead_aim {name} {
  global macro_clock_lead macro_clock_lead_aims
  set key [string map {\\ ""} $name]
  expr {[dict exists $macro_clock_lead_aims $key] ? [dict get $macro_clock_lead_aims $key] : $macro_clock_lead}
}
proc late_arrival {iterm} {
  get_property [sta_pin $iterm] arrival_max_rise
}

estimate_parasitics -placement
set candidates {}
foreach net [$block getNets] {
  set source [driver_pin $net]
  if {$source eq ""} {
    continue
  }
  set source_master [[$source getInst] getMaster]
  if {![string match BUF* [$source_master getName]]} {
    continue
  }
  if {([next_size $source_master] eq "" || [feeds_full_net [$source getInst]]) && [net_slew $net] > $clock_repair_slew - 5.0} {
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

proc pick_tap {candidates pin_x pin_y register_arrival target least name tapped} {
  global macro_tap_distance macro_clock_distance_cost
  global stub_delay stub_delay_per_um
  set best ""
  set best_cost inf
  set fallback ""
  set fallback_distance inf
  foreach candidate $candidates {
    lassign $candidate net arrival points
    if {[dict exists $tapped [$net getName]]} {
      continue
    }
    set distance inf
    foreach {x y} $points {
      set length [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      if {$length < $distance} {
        set distance $length
        set tap [list $x $y]
      }
    }
    set delay [expr {$stub_delay + $stub_delay_per_um * $distance}]
    if {$arrival + $delay > $register_arrival - $least} {
      continue
    }
    if {$distance < $fallback_distance} {
      set fallback [list $net $arrival $distance {*}$tap]
      set fallback_distance $distance
    }
    if {$distance > $macro_tap_distance} {
      continue
    }
    set cost [expr {abs($arrival + $delay - $target) + $macro_clock_distance_cost * $distance}]
    if {$cost < $best_cost} {
      set best [list $net $arrival $distance {*}$tap]
      set best_cost $cost
    }
  }
  if {$best eq "" && $fallback ne ""} {
    puts [format "cts: no net within %.0f um clocks %s early enough; the nearest that does is %.1f um away" \
      $macro_tap_distance $name $fallback_distance]
    set best $fallback
  }
  return $best
}

# The two buffers and the wire between them were measured at 60 ps and
# 0.4 ps/um at SS.
set stub_delay 60.0
set stub_delay_per_um 0.4
set hung {}
# One tap to a net where another net serves: on 1.2's placement two taps
# took a third-level net to 60.5 ps, and its driver fed the root buffer's
# full net
set tapped [dict create]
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
  set lead [macro_lead_aim [$inst getName]]
  set target [expr {$register_arrival - $lead - $macro_tap_tuning}]

  set clock_pin [$inst findITerm $macro_clock_pin]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # Within macro_tap_distance of the pin, the net whose arrival comes
  # nearest the aim, with a cost for the distance, among those that clock the
  # macro at least the least lead before its registers. Where no such net is
  # near, the nearest of those anywhere, which the log names. Taking first
  # the nets that give the full lead, as far as 60 um away, hung up to five
  # taps on one third-level net on 1.7's placement, whose driver could then
  # not be enlarged without taking the root buffer's net past the limit
  # (run r35).
  set best [pick_tap $candidates $pin_x $pin_y $register_arrival $target $macro_clock_min_lead [$inst getName] $tapped]
  if {$best eq ""} {
    set best [pick_tap $candidates $pin_x $pin_y $register_arrival $target $macro_clock_min_lead [$inst getName] {}]
  }
  if {$best eq ""} {
    error "cts: no net of the tree clocks [$inst getName] before its registers"
  }
  lassign $best net arrival distance x y
  dict set tapped [$net getName] 1
  set gate ""
  if {[dict exists $macro_gates [$inst getName]]} {
    set gate [dict get $macro_gates [$inst getName]]
    [$gate findITerm CLK] connect $net
  } else {
    $clock_pin connect $net
  }

  set macro_box [$inst getBBox]
  set offset [expr {$macro_halo + 1.0}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[microns [$macro_box xMin]] - $offset}]
  } else {
    set buffer_x [expr {[microns [$macro_box xMax]] + $offset}]
  }
  set buffer_y [expr {[microns $pin_y] - $offset}]
  if {$gate ne ""} {
    $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
    place_at $gate [list $buffer_x $buffer_y]
    set tap_load [get_pins [$gate getName]/CLK]
  } else {
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$inst getName]/$macro_clock_pin] \
      -location [list $buffer_x $buffer_y] -buffer_name macro_clock -net_name macro_clock]
    set tap_load [get_pins [get_full_name $buffer]/A]
  }
  set tap [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $tap_load \
    -location [list [microns $x] [microns $y]] -buffer_name macro_clock_tap -net_name macro_clock_tap]
  lappend hung [list $inst $net $arrival $register_arrival $distance [$block findInst [get_full_name $tap]] $lead]
}

# Each tap buffer then takes the size and Vt that brings its macro's lead at
# SS nearest the aim. The tap was picked for an arrival the tuning's margin
# early, since a smaller or LVT buffer has more range to slow the stub than
# a larger one to speed it.
proc macro_lead {tap} {
  global macro_of_tap
  lassign $macro_of_tap([$tap getName]) macro register_arrival
  expr {$register_arrival - [late_arrival [$macro findITerm $::macro_clock_pin]]}
}
detailed_placement
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry inst net net_arrival register_arrival distance tap lead
  set macro_of_tap([$tap getName]) [list $inst $register_arrival]
  balance_node $tap macro_lead $lead $macro_tap_sizes
}
detailed_placement
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry inst net net_arrival register_arrival distance tap lead
  puts [format "cts: %s clocked at %.1f ps, its registers at %.1f ps, lead %.1f ps against %.1f, from %s at %.1f ps, %.1f um away, tap %s" \
    [$inst getName] [late_arrival [$inst findITerm $macro_clock_pin]] $register_arrival [macro_lead $tap] $lead \
    [$net getName] $net_arrival $distance [[$tap getMaster] getName]]
}

repair_clock_slew
set db [ord::get_db]

# Latest arrival
# The latest core_clk register's branch is made faster, a cell at a time,
# until the latest arrival at SS is within the aim. Each round takes the
# slowest cell on that register's clock path from the root gate down that
# has a larger size of its kind. On 1.7's placement the tree stage read
# 304.3 ps at a west AXI register, and the routed block 300.8 ps, against
# the target of 300 ps.
proc clock_path_cells {iterm} {
  global root_gate
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [driver $net]
    if {$inst eq "" || $inst eq $root_gate} {
      break
    }
    lappend cells $inst
    set input [expr {[is_gate $inst] ? [$inst findITerm CLK] : [lindex [lmap term [$inst getITerms] \
      {expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}}] 0]}]
    set net [$input getNet]
  }
  return $cells
}
proc cell_delay {inst} {
  set output ""
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && (![is_gate $inst] || [[$iterm getMTerm] getName] eq "CLK")} {
      set input $iterm
    }
  }
  expr {[late_arrival $output] - [late_arrival $input]}
}
estimate_parasitics -placement
set clock_pins [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins]
for {set round 0} {$round < $clock_latest_rounds} {incr round} {
  set latest ""
  set latest_arrival 0.0
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest $pin
    }
  }
  if {$latest_arrival <= $clock_latest_aim} {
    break
  }
  set register [$block findInst [get_full_name [get_cells -of_objects $latest]]]
  set slowest ""
  set slowest_delay 0.0
  foreach inst [clock_path_cells [$register findITerm CLK]] {
    if {[next_size [$inst getMaster]] eq ""} {
      continue
    }
    set delay [cell_delay $inst]
    if {$delay > $slowest_delay} {
      set slowest $inst
      set slowest_delay $delay
    }
  }
  if {$slowest eq ""} {
    puts [format "cts: latest arrival %.1f ps at %s, and no cell on its path can grow" $latest_arrival [get_full_name $latest]]
    break
  }
  set larger [next_size [$slowest getMaster]]
  puts [format "cts: latest arrival %.1f ps at %s; %s (%.1f ps) made %s" $latest_arrival [get_full_name $latest] \
    [$slowest getName] $slowest_delay $larger]
  $slowest swapMaster [$db findMaster $larger]
  detailed_placement
  estimate_parasitics -placement
}
# A larger cell loads its driver more, so the slew repair runs again. On
# 1.6's placement the rounds had left seven gates' clock pins at 66 to 70 ps.
repair_clock_slew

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

# The hold repair's legalization moves clock cells too, and on 1.2's
# placement it left three pins of a second-level net at 60.5 ps, so the slew
# repair runs once more. It spares the root buffer's net, which an enlarged
# third-level buffer took to 61.3 ps on 1.7's placement (run r35).
repair_clock_slew 1
check_placement -verbose

estimate_parasitics -placement
write_stage_report 4_1_cts

# Clock edges at the end of the stage
# Every input pin of the clock networks, from each clock port through buffers
# and gates to the registers and macros, is measured at SS, whatever the
# repair's rounds did. The stage fails on one slower than the limit.
set measured 0
set slow_pins {}
set slowest 0.0
foreach clock {core_clk cfg_clk} {
  foreach net [clock_network_nets [[$block findBTerm $clock] getNet]] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set slew [get_property [sta_pin $iterm] slew_max]
      incr measured
      set slowest [expr {max($slowest, $slew)}]
      if {$slew > $clock_max_slew} {
        lappend slow_pins [format "%s/%s %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
      }
    }
  }
}
puts [format "cts: %d clock network pins measured at SS, slowest %.1f ps, %d over %s ps" $measured $slowest \
  [llength $slow_pins] $clock_max_slew]
if {[llength $slow_pins] > 0} {
  error "cts: clock pins over the slew limit at SS: [join [lrange $slow_pins 0 9] {; }]"
}

write_db $env(BUILD)/4_1_cts.odb
