# Clock tree figures of one stage's database, against the plan

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

set corner $env(CORNER)
set report_file $env(REPORT)
load_design $env(STAGE) $corner
set ::clock_tree_built 1
# The routed block is read with its extracted parasitics, and the tree stage's
# with estimated wires
if {[info exists env(SPEF)]} {
  read_spef $env(SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc $env(SDC_FUNC)

set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Census of the clock network
# Every cell between a clock port and the registers is counted once, by the
# branch that it serves: ahead of the root gate (ungated), behind it and ahead
# of the stage gates (root), behind a stage gate (stage), or a macro's own tap
# (macro). Depth counts the buffers from the clock port or the gate above.
# What made a buffer, read from what it drives: a leaf drives registers,
# macros or gates and no buffer (the clustering at the sinks); a chain drives
# one buffer and nothing else (delay inserted to balance a branch, or a
# repeater on a long wire); an upper buffer drives several cells of the tree.
proc made_by {net} {
  set cells 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [is_gate $inst]} {
      incr sinks
    } else {
      incr cells
    }
  }
  if {$cells == 0} {
    return leaf
  }
  expr {$cells == 1 && $sinks == 0 ? "chain" : "upper"}
}

proc drives_macro {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc walk {net branch depth} {
  global census gates
  set buffers 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr sinks
      continue
    }
    if {[is_gate $inst]} {
      incr sinks
      set below [expr {[$inst getName] eq $::root_clock_gate ? "root" : "stage"}]
      lappend gates $inst
      # A macro's own gate stands in its stub where a buffer stands on a
      # placement without macro gates, and is counted with the stub's cells
      if {[drives_macro $inst]} {
        dict lappend census cells [list $inst macro [expr {$depth + 1}] leaf]
      }
      walk [output_net $inst] $below 0
      continue
    }
    if {[$master isSequential]} {
      incr sinks
      continue
    }
    set next [output_net $inst]
    if {$next eq "NULL"} {
      continue
    }
    incr buffers
    set kind [expr {[string match macro_clock* [$inst getName]] ? "macro" : $branch}]
    dict lappend census cells [list $inst $kind [expr {$depth + 1}] [made_by $next]]
    walk $next $branch [expr {$depth + 1}]
  }
  if {$buffers == 0 && $depth > 0} {
    dict incr census leaves
    dict incr census leaf_sinks $sinks
  }
}

set lines {}
foreach clock {core_clk cfg_clk} {
  set census [dict create cells {} leaves 0 leaf_sinks 0]
  set gates {}
  walk [[$block findBTerm $clock] getNet] ungated 0
  set count [dict create ungated 0 root 0 stage 0 macro 0]
  set masters [dict create]
  set depths {}
  foreach cell [dict get $census cells] {
    lassign $cell inst kind depth
    dict incr count $kind
    dict incr masters [[$inst getMaster] getName]
    lappend depths $depth
  }
  set total [llength [dict get $census cells]]
  lappend lines [format "clock %s buffers %d ungated %d root %d stage %d macro %d" $clock $total \
    {*}[concat {*}[lmap kind {ungated root stage macro} {dict get $count $kind}]]]
  set leaves [dict get $census leaves]
  lappend lines [format "clock %s leaf_buffers %d sinks_per_leaf %.1f deepest_branch %d gates %d" $clock $leaves \
    [expr {$leaves ? double([dict get $census leaf_sinks]) / $leaves : 0}] \
    [expr {[llength $depths] ? [tcl::mathfunc::max {*}$depths] : 0}] [llength $gates]]
  foreach master [lsort [dict keys $masters]] {
    lappend lines [format "clock %s cell %s %d" $clock $master [dict get $masters $master]]
  }
  set gate_masters [dict create]
  foreach inst $gates {
    dict incr gate_masters [[$inst getMaster] getName]
  }
  foreach master [lsort [dict keys $gate_masters]] {
    lappend lines [format "clock %s gate %s %d" $clock $master [dict get $gate_masters $master]]
  }
  set by_made [dict create]
  foreach cell [dict get $census cells] {
    lassign $cell inst kind depth made
    dict incr by_made "$kind $made"
  }
  set bins [dict create 1-4 0 5-8 0 9-16 0 17- 0]
  foreach cell [dict get $census cells] {
    lassign $cell inst kind depth made
    if {$made eq "leaf"} {
      set sinks [expr {[llength [[output_net $inst] getITerms]] - 1}]
      set bin [expr {$sinks <= 4 ? "1-4" : $sinks <= 8 ? "5-8" : $sinks <= 16 ? "9-16" : "17-"}]
      dict incr bins $bin
    }
  }
  lappend lines [format "clock %s leaf_sinks %s" $clock [join [lmap {bin count} $bins {format "%s:%d" $bin $count}] " "]]
  foreach kind {ungated root stage macro} {
    lappend lines [format "clock %s made %s leaf %d upper %d chain %d" $clock $kind \
      {*}[lmap made {leaf upper chain} {expr {[dict exists $by_made "$kind $made"] ? [dict get $by_made "$kind $made"] : 0}}]]
  }
  set by_level [dict create]
  foreach cell [dict get $census cells] {
    lassign $cell inst kind depth
    dict lappend by_level "$kind $depth" [[$inst getMaster] getName]
  }
  foreach key [lsort -dictionary [dict keys $by_level]] {
    set names [dict get $by_level $key]
    set tally [lmap name [lsort -unique $names] {format "%s:%d" $name [llength [lsearch -all -exact $names $name]]}]
    lappend lines [format "clock %s level %s %d %s" $clock $key [llength $names] [join $tally " "]]
  }
  set network($clock) [concat [lmap cell [dict get $census cells] {lindex $cell 0}] $gates]
}

# Arrival at the registers and macros
# The mean over the registers, midway between early and late, is what the
# port budgets count from.
if {$corner eq "slow" || $corner eq "fast"} {
  foreach clock {core_clk cfg_clk} {
    set latest 0.0
    set latest_pin ""
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
      }
      if {![[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
        set sum [expr {$sum + ($late + $early) / 2}]
        incr count
      }
    }
    lappend lines [format "clock %s latest_arrival_ps %.1f at %s" $clock $latest $latest_pin]
    set ${clock}_mean [expr {$sum / $count}]
    lappend lines [format "clock %s mean_arrival_ps %.1f over %d registers" $clock [expr {$sum / $count}] $count]
  }
}
if {$corner eq "slow"} {

  # Port registers of core_clk
  set data_inputs [get_ports -filter "direction == input" {m_axi_* pix_*}]
  set data_outputs [get_ports -filter "direction == output" {m_axi_* pix_*}]
  set port_pins {}
  set ends [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to $data_outputs -startpoints_only]]
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set register [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $clock_pin] == 1 && ![get_property $register is_macro]} {
      dict set port_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  set arrivals [lmap pin [dict values $port_pins] {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
  }]
  set mean [expr {$core_clk_mean}]
  set deviation [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $mean)}}]]
  lappend lines [format "clock core_clk port_registers %d mean_ps %.1f spread_ps %.1f off_mean_ps %.1f" \
    [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $deviation]
}

# Clock network power
# Default activity: every clock net toggles every cycle and every gate is
# open, which reads a little under the sign-off workload's figure.
if {$corner eq "typical"} {
  foreach clock {core_clk cfg_clk} {
    set by_kind [dict create buffers 0.0 gates 0.0]
    foreach inst $network($clock) {
      set master [[$inst getMaster] getName]
      set kind [expr {[string match ICG* $master] ? "gates" : "buffers"}]
      set power [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
      dict set by_kind $kind [expr {[dict get $by_kind $kind] + $power}]
    }
    lappend lines [format "clock %s power_mw %.3f buffers %.3f gates %.3f" $clock \
      [expr {1e3 * ([dict get $by_kind buffers] + [dict get $by_kind gates])}] \
      [expr {1e3 * [dict get $by_kind buffers]}] [expr {1e3 * [dict get $by_kind gates]}]]
  }
  with_output_to_variable text {report_power}
  foreach line [split $text \n] {
    if {[regexp {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total]} {
      lappend lines [format "clock_group power_mw %.3f" [expr {1e3 * $total}]]
    }
  }
}

# Macro clock lead
# For each macro, the mean arrival at the registers that drive its inputs
# less the macro's own clock arrival, each midway between early and late: the
# taps aim at 35 ps at SS, and at FF the lead is what hold into the macro
# gets.
if {$corner eq "slow" || $corner eq "fast"} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set arrivals {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      for {set depth 0} {$depth < 8 && $net ne ""} {incr depth} {
        set source [net_driver $net]
        if {$source eq ""} {
          break
        }
        if {[[$source getMaster] isSequential]} {
          if {![is_gate $source]} {
            set pin [get_pins "[$source getName]/CLK"]
            lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
          }
          break
        }
        set net [only_input_net $source]
      }
    }
    set pin [get_pins "[$inst getName]/clk"]
    set macro_arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend lines [format "clock macro %s lead_ps %.1f macro_ps %.1f registers_ps %.1f over %d inputs" [$inst getName] \
      [expr {$mean - $macro_arrival}] $macro_arrival $mean [llength $arrivals]]
  }
}

# Shift links between leaf nets
# A link whose two registers hang on different clock nets has a capture clock
# that may come late against the launch, and may need hold buffers.
if {$corner eq "slow"} {
  set links 0
  set crossing 0
  set block [ord::get_db_block]
  dict for {name before} [chain_links $block] {
    incr links
    set capture [[[$block findInst $name] findITerm CLK] getNet]
    set launch [[[$block findInst $before] findITerm CLK] getNet]
    if {$capture ne $launch} {
      incr crossing
    }
  }
  lappend lines [format "scan shift_links %d crossing_leaf_nets %d" $links $crossing]
}

# Skew between register pairs (flow/clock_tree.tcl), the late spread over the
# registers' clock pins alone, and the tree stage's delay cells
if {$corner eq "slow" || $corner eq "fast"} {
  set flops {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend flops $pin
    }
  }
  set arrivals [lmap pin $flops {get_property $pin arrival_max_rise}]
  if {$corner eq "slow"} {
    lappend lines [format "clock core_clk late_spread_ps %.1f from %.1f to %.1f over %d registers" \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $flops]]
    set delay_cells 0
    foreach inst [$block getInsts] {
      if {[string match clock_delay* [$inst getName]]} {
        incr delay_cells
      }
    }
    lappend lines "clock core_clk delay_cells $delay_cells"
  }
  set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
  lassign [register_pair_skew $kind [lindex [lmap scene [sta::scenes] {$scene name}] 0]] skew source target
  lappend lines [format "clock core_clk skew_%s_ps %.1f from %s to %s" $kind $skew $source $target]
}

set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
