# Register port change on release 1.8's routed block

source [file join [file dirname [info script]] .. flow load.tcl]
load_design 5_3_base $timing_corners
set block [ord::get_db_block]
set db [ord::get_db]
set reports $env(BUILD)/reports
file mkdir $reports

# Names of the change
# The new flops take the names that synthesis gives them from the RTL, so
# that the equivalence checks pair them by name.
set port u_register_port
set sync $port.u_core_running_sync
set old_stages [list "$sync.sync_stage1\$_DFF_P_" "$sync.sync_stage2\$_DFF_P_"]
set new_stages [list "$sync.sync_stage1\$_DFF_PN0_" "$sync.sync_stage2\$_DFF_PN0_"]
set frame_start_register "$port.frame_start_q\$_SDFF_PP0_"
set reset_flop DFFASRHQNx1_ASAP7_75t_L
set tie_high TIEHIx1_ASAP7_75t_L
set inverter INVx1_ASAP7_75t_L
set and3 AND3x1_ASAP7_75t_L
set or2 OR2x2_ASAP7_75t_L

set file [open $env(CHANGE_SYNTH)]
set synthesized [read $file]
close $file
foreach name $new_stages {
  if {[string first "\\$name " $synthesized] < 0} {
    error "change: $name is not in $env(CHANGE_SYNTH)"
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "change: no instance $name"
  }
  return $inst
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "change: [$inst getName]/$pin is on no net"
  }
  return $net
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# The first cell up a net that is not a buffer, or with inverters, not one
# of those either
proc root_register {net {passes {^(BUF|HB)}}} {
  while {[set inst [driver $net]] ne "" && [regexp $passes [[$inst getMaster] getName]]} {
    set net [pin_net $inst A]
  }
  return $inst
}
proc master_is {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "change: [$inst getName] is a [[$inst getMaster] getName], not $pattern"
  }
}
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Nets that gain or lose a pin, by name, and the cells added and removed
set touched [dict create]
set added {}
set removed {}
proc touch {net} {
  dict set ::touched [$net getName] 1
}
proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
  touch $net
}
proc disconnect {inst pin} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
}
proc add_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setOrigin {*}[$near getOrigin]
  $inst setOrient [$near getOrient]
  $inst setPlacementStatus PLACED
  lappend ::added $name
  return $inst
}
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}
proc remove_cell {inst} {
  foreach net [signal_nets $inst] {
    touch $net
  }
  lappend ::removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# Timing before the change, on extracted parasitics
proc read_extracted {} {
  set spef $::env(BUILD)/5_3_change.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
  read_clocked_constraints
}
proc timing_summary {} {
  set rows {}
  foreach corner $::timing_corners {
    set row [list $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    foreach check {max_slew max_capacitance max_fanout} {
      with_output_to_variable text [list report_check_types -$check -violators -scenes $corner]
      lappend row [regexp -all {\(VIOLATED\)} $text]
    }
    lappend rows $row
  }
  return $rows
}
read_extracted
set before [timing_summary]

# Fill leaves the rows, so that the new cells find room
remove_fillers
global_route -start_incremental

# Scan chains
# The two flops of the old synchronizer leave the cfg_clk chain, and each
# one's successor takes its scan input.
set chains {}
set file [open $env(BASE_CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
    lappend chains [list $chain $name]
  }
}
close $file
foreach name $old_stages {
  set index [lsearch -exact -index 1 $chains $name]
  if {$index < 0} {
    error "change: $name is on no chain in $env(BASE_CHAINS)"
  }
  set chain [lindex $chains $index 0]
  set next [lindex $chains [expr {$index + 1}]]
  if {[lindex $next 0] ne $chain} {
    error "change: $name ends chain $chain"
  }
  set flop [find_inst $name]
  set successor [find_inst [lindex $next 1]]
  set link [pin_net $successor SI]
  if {[root_register $link] ne $flop} {
    error "change: [lindex $next 1]/SI is not driven by $name"
  }
  set scan_input [pin_net $flop SI]
  disconnect $successor SI
  connect $successor SI $scan_input
  set chains [lreplace $chains $index $index]
  puts "change: $name leaves chain $chain, [lindex $next 1] shifts from [$scan_input getName]"
}
set file [open $reports/5_3_scan_chains.txt w]
foreach entry $chains {
  puts $file "[lindex $entry 0] [lindex $entry 1]"
}
close $file

# Start accept and frame start register
# The old second stage's output net keeps its readers and gets the new
# second stage as its driver. Its OR3 with the frame start register and the
# enable becomes an OR2 of those two, and its inverter gives the frame start
# register's AND the running core.
set stage1 [find_inst [lindex $old_stages 0]]
set stage2 [find_inst [lindex $old_stages 1]]
master_is $stage1 SDFH*
master_is $stage2 SDFH*
set not_running [pin_net $stage2 QN]
set accept_gate ""
set running ""
foreach iterm [$not_running getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match OR3* $master]} {
    set accept_gate $inst
    set accept_pin [[$iterm getMTerm] getName]
  } elseif {[string match INV* $master]} {
    set running [pin_net $inst Y]
  }
}
if {$accept_gate eq "" || $running eq ""} {
  error "change: the start accept's OR3 or the inverter of [$not_running getName] is missing"
}
set frame_register [find_inst $frame_start_register]
set frame_gate [root_register [pin_net $frame_register D]]
master_is $frame_gate AND2*

set accept_inputs {}
foreach pin {A B C} {
  if {$pin ne $accept_pin} {
    lappend accept_inputs [pin_net $accept_gate $pin]
  }
}
set accept_output [pin_net $accept_gate Y]
set accept_new [add_cell $or2 eco_start_accept_or $accept_gate]
remove_cell $accept_gate
connect $accept_new A [lindex $accept_inputs 0]
connect $accept_new B [lindex $accept_inputs 1]
connect $accept_new Y $accept_output

set frame_inputs [list [pin_net $frame_gate A] [pin_net $frame_gate B]]
set frame_output [pin_net $frame_gate Y]
set frame_new [add_cell $and3 eco_frame_start_and $frame_gate]
remove_cell $frame_gate
connect $frame_new A [lindex $frame_inputs 0]
connect $frame_new B [lindex $frame_inputs 1]
connect $frame_new C $running
connect $frame_new Y $frame_output

# Reset synchronizer
# Both flops clear with the core's synchronized reset, which the old first
# stage's AND took in with the configuration reset, and sit on the old
# second stage's clock leaf beside its readers.
set stage1_gate [root_register [pin_net $stage1 D]]
master_is $stage1_gate AND2*
set core_reset ""
foreach pin {A B} {
  set net [pin_net $stage1_gate $pin]
  set root [root_register $net {^(BUF|HB|INV)}]
  if {$root ne "" && [string match u_core_reset_sync.* [$root getName]]} {
    set core_reset $net
  }
}
if {$core_reset eq ""} {
  error "change: no input of [$stage1_gate getName] comes from the core's reset synchronizer"
}
set clock [pin_net $stage2 CLK]
set first [add_cell $reset_flop [lindex $new_stages 0] $stage2]
set second [add_cell $reset_flop [lindex $new_stages 1] $stage2]
set inverter_new [add_cell $inverter eco_core_running_inv $stage2]
set tie_first [add_cell $tie_high eco_core_running_tie1 $stage2]
set tie_second [add_cell $tie_high eco_core_running_tie2 $stage2]
remove_cell $stage1
remove_cell $stage2

set high_first [add_net eco_core_running_high1]
set high_second [add_net eco_core_running_high2]
set first_output [add_net eco_core_running_stage1_n]
set first_value [add_net eco_core_running_stage1]
connect $tie_first H $high_first
connect $tie_second H $high_second
foreach flop [list $first $second] {
  connect $flop CLK $clock
  connect $flop RESETN $core_reset
}
connect $first D $high_first
connect $first SETN $high_first
connect $second SETN $high_second
connect $first QN $first_output
connect $inverter_new A $first_output
connect $inverter_new Y $first_value
connect $second D $first_value
connect $second QN $not_running

# Dead logic
# The old stages' input gates and any buffer that served only them are
# removed, working back from the removed cells' inputs.
set work [dict keys $touched]
while {[llength $work] > 0} {
  set work [lassign $work name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set inst [driver $net]
  if {$inst eq "" || [[$inst getMaster] isBlock] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set out [$iterm getNet]
      if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} {
        set used 1
      }
    }
  }
  if {$used} {
    continue
  }
  set inputs [lmap net [signal_nets $inst] {$net getName}]
  remove_cell $inst
  lappend work {*}$inputs
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# Placement of the new cells
# Every other cell is locked while the new ones are legalized, so that only
# they move, to the free sites nearest the cells they replace.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the touched nets
set rewired 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
global_route -end_incremental
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_supply_pins

# Detailed route
# On a routed block the router can stop with DRT-1231 on a pin that has no
# access point, on a net that was not touched. The router's log names the
# pin, the wires of its net are removed too and the route runs again.
set_thread_count $eco_route_threads
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  if {![catch {tee -variable route_log [list detailed_route -output_drc $reports/5_3_change_route_drc.rpt -verbose 1]} message]} {
    break
  }
  if {$message ne "DRT-1231" || $attempt >= $eco_route_attempts
      || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
    error $message
  }
  set split [string last / $pin]
  set net [[[find_inst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  puts "change: no access to $pin, wires of [$net getName] removed"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  touch $net
}
set_thread_count $env(THREADS)

# Router result
set open {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
drt::check_drc -output_file $reports/5_3_change_drc.rpt
set file [open $reports/5_3_change_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/5_3_change_antennas.rpt]
puts "change: $markers router violations, $antennas antenna violations, [llength $open] unrouted nets"
if {$markers > 0 || $antennas > 0 || [llength $open] > 0} {
  error "change: the routed block has $markers router violations, $antennas antenna violations\
    and [llength $open] unrouted nets [lrange $open 0 9]"
}

read_extracted
set after [timing_summary]

# Report
set file [open $reports/5_3_change.rpt w]
puts $file "5_3_change: register port change on release 1.8's routed block"
puts $file ""
puts $file [format "%-7s %-6s %9s %11s %9s %11s %6s %6s %7s" "" corner \
  "setup WNS" "setup TNS" "hold WNS" "hold TNS" slew cap fanout]
foreach label {before after} {
  foreach row [set $label] {
    lassign $row corner setup setup_total hold hold_total slew capacitance fanout
    puts $file [format "%-7s %-6s %9.1f %11.1f %9.1f %11.1f %6d %6d %7d" $label $corner \
      $setup $setup_total $hold $hold_total $slew $capacitance $fanout]
  }
}
puts $file ""
puts $file "Cells added: [llength $added]"
foreach name $added {
  set inst [$block findInst $name]
  puts $file [format "  %-56s %-24s %s" $name [[$inst getMaster] getName] [$inst getOrigin]]
}
puts $file "Cells removed: [llength $removed]"
foreach entry $removed {
  puts $file [format "  %-56s %s" {*}$entry]
}
puts $file "Nets touched: [dict size $touched], of which $rewired had wires"
foreach name [lsort [dict keys $touched]] {
  puts $file "  $name"
}
close $file
set file [open $reports/5_3_change.rpt]
puts [read $file]
close $file

set misses {}
foreach row $after {
  lassign $row corner setup setup_total hold hold_total slew capacitance fanout
  if {$setup < 0 || $hold < 0 || $slew + $capacitance + $fanout > 0} {
    lappend misses $corner
  }
}
if {[llength $misses] > 0} {
  error "change: slack or limits missed at [join $misses {, }]"
}
write_db $env(BUILD)/5_3_eco.odb
