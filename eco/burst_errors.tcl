# Release 1.3: AXI_ERROR_COUNT by burst, made in metal on the routed 1.2 block
#
# The change is wired from spare cells alone: three spare scan flops hold the
# error flags of IDs 0 to 2, spare gates compute their next state and the new
# axi_error, and the routed database keeps every cell where it was, fill too.
# The script runs in the repair stage's place, on ECO_BASE's routed block, and
# writes 5_3_eco.odb for the base flow's finish stage.

source [file join [file dirname [info script]] .. flow load.tcl]

set base $env(ECO_BASE)
set reports $env(BUILD)/reports
file mkdir $reports

# 1.2's routed block at both corners, with its extracted parasitics
set_thread_count $env(THREADS)
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib $env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $base/6_final.odb
source $env(PLATFORM_DIR)/setRC.tcl
set_supply_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach corner $timing_corners {
  read_spef -corner $corner $base/6_final.spef
}
read_clocked_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set scan_flop [lindex $scan_swap 1]

proc stop {message} {
  error "burst errors: $message"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  stop "[$inst getName] has no output"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Every cell by master and place, fill included, to prove at the end that
# none was added, removed, moved or resized
proc cell_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  lsort -index 0 $record
}
set cells_before [cell_record]

# The netlist the change expects
# The R port registers and axi_error keep their RTL names. Each is a scan flop
# with only QN, so the function reads their inverted outputs.
set axi u_cache.u_axi
proc register {name} {
  set inst [[ord::get_db_block] findInst "${name}\$_DFF_P_"]
  if {$inst eq "NULL"} {
    stop "no register $name"
  }
  if {![string match "${::scan_flop}*" [[$inst getMaster] getName]]} {
    stop "$name is a [[$inst getMaster] getName], not a scan flop"
  }
  return $inst
}
proc inverted_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    stop "$name drives no net"
  }
  return $net
}

set signals [dict create]
dict set signals valid_n [inverted_output $axi.port_valid]
dict set signals last_n [inverted_output $axi.port_last]
foreach bit {0 1} {
  dict set signals resp${bit}_n [inverted_output "$axi.port_resp\\\[$bit\\\]"]
}
foreach bit {0 1 2 3} {
  dict set signals id${bit}_n [inverted_output "$axi.port_id\\\[$bit\\\]"]
}
set error_register [register $axi.axi_error]
set port_registers [list [register $axi.port_valid] [register $axi.port_last] $error_register]
foreach bit {0 1} {
  lappend port_registers [register "$axi.port_resp\\\[$bit\\\]"]
}
foreach bit {0 1 2 3} {
  lappend port_registers [register "$axi.port_id\\\[$bit\\\]"]
}

# Core reset
# The synchronized reset leaves the second stage's QN inverted, and its tree
# of buffers and inverters carries both senses; the change takes reset_n from
# the tree net nearest to the R port registers.
set sync_inst NULL
foreach inst [$block getInsts] {
  if {[string match "u_core_reset_sync.${synchronizer_second_stage}*" [$inst getName]]} {
    set sync_inst $inst
  }
}
if {$sync_inst eq "NULL"} {
  stop "no core reset synchronizer"
}
set anchor {0 0}
foreach inst $port_registers {
  lassign [centre $inst] x y
  set anchor [list [expr {[lindex $anchor 0] + $x / [llength $port_registers]}] \
                   [expr {[lindex $anchor 1] + $y / [llength $port_registers]}]]
}
set reset_net NULL
set reset_distance inf
set queue [list [list [[output_of $sync_inst] getNet] 1]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend queue [list [[output_of $inst] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
    } elseif {!$inverted && [distance [centre $inst] $anchor] < $reset_distance} {
      set reset_distance [distance [centre $inst] $anchor]
      set reset_net $net
    }
  }
}
if {$reset_net eq "NULL"} {
  stop "no net of the core reset tree carries reset_n"
}
dict set signals reset_n $reset_net

# The change as gates
# Each row names its output, the spare kind and its inputs by pin. The flags
# are stored true, so their QN gives flag0_n to flag2_n. take_K is a beat of
# ID K or the reset, which loads next_flag, and keep_K holds the flag
# otherwise. count is the new D of axi_error: a last beat of an issued ID
# whose burst saw an error. The last column says whether a gate is taken near
# the R port registers or near axi_error. The table was checked against the
# RTL on every input (12 inputs, 4,096 cases) before it was wired.
set shared_gates {
  reset          inv    {A reset_n}                                     port
  id_high        nand2  {A id3_n B id2_n}                               port
  beat           nor2   {A valid_n B id_high}                           port
  id0            inv    {A id0_n}                                       port
  id1            inv    {A id1_n}                                       port
  demand         and2   {A id1_n B id0_n}                               port
  prefetch       and2   {A id1_n B id0}                                 port
  mesh           and2   {A id1 B id0_n}                                 port
  okay           and2   {A resp0_n B resp1_n}                           port
  flag01_n       ao22   {A1 id0_n A2 flag0_n B1 id0 B2 flag1_n}         port
  flag_n         ao22   {A1 id1_n A2 flag01_n B1 id1 B2 flag2_n}        port
  reset_or_last  nand2  {A reset_n B last_n}                            port
  next_flag      aoi21  {A1 okay A2 flag_n B reset_or_last}             port
  issued         or2    {A id1_n B id0_n}                               port
  issued_beat    and2   {A beat B issued}                               error
  last_beat      nor2   {A reset B last_n}                              error
  count_n        nand2  {A issued_beat B last_beat}                     error
  count          aoi21  {A1 okay A2 flag_n B count_n}                   error
}
set flag_ids {demand prefetch mesh}
proc flag_gates {index id} {
  list \
    take$index ao21  [list A1 beat A2 $id B reset] \
    keep$index nand2 [list A take$index B next_flag] \
    next$index oai21 [list A1 flag${index}_n A2 take$index B keep$index]
}

# Spares
# A spare is free for the change only if it is still tied and open. The flags
# go to the three groups nearest axi_error, the counter's enable, one each
# with the gates that feed it, because their clock leaves lie there: the
# leaves at the R port registers clock port registers alone. The shared gates
# take the nearest free spare of their kind, near the R port registers or
# near axi_error as their table says.
array set free {}
array set group_cells {}
foreach inst [$block getInsts] {
  if {![regexp "^(${spare_prefix}g\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> group kind]} {
    continue
  }
  if {$kind eq "tie"} {
    continue
  }
  lappend group_cells($group) $inst
  set tied 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "${spare_prefix}*" [$net getName]])} {
      set tied 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set tied 0
    }
  }
  if {!$tied} {
    stop "spare [$inst getName] is already in use"
  }
  lappend free($group,$kind) $inst
}
if {[array size group_cells] == 0} {
  stop "the block has no spare cells"
}
array set group_centre {}
foreach group [array names group_cells] {
  set sum_x 0
  set sum_y 0
  foreach inst $group_cells($group) {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $group_cells($group)]
  set group_centre($group) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set error_place [centre $error_register]
set groups_by_distance [lsort -command {apply {{a b} {
  expr {[distance $::group_centre($a) $::error_place] < [distance $::group_centre($b) $::error_place] ? -1 : 1}
}}} [array names group_cells]]

proc take_spare {kind near} {
  set best ""
  set best_distance inf
  foreach group [array names ::group_cells] {
    if {![info exists ::free($group,$kind)] || [llength $::free($group,$kind)] == 0} {
      continue
    }
    set inst [lindex $::free($group,$kind) 0]
    set d [distance [centre $inst] $near]
    if {$d < $best_distance} {
      set best_distance $d
      set best $group
    }
  }
  if {$best eq ""} {
    stop "no free spare of kind $kind"
  }
  set ::free($best,$kind) [lassign $::free($best,$kind) inst]
  return $inst
}

set flag_groups {}
foreach group $groups_by_distance {
  set complete 1
  foreach kind {sdfh ao21 nand2 oai21} {
    if {![info exists free($group,$kind)] || [llength $free($group,$kind)] == 0} {
      set complete 0
    }
  }
  if {$complete} {
    lappend flag_groups $group
  }
  if {[llength $flag_groups] == 3} {
    break
  }
}
if {[llength $flag_groups] < 3} {
  stop "fewer than three spare groups can hold a flag"
}

# Rows of the whole change with their spares, flags first
set rows {}
foreach index {0 1 2} id $flag_ids group $flag_groups {
  set near $group_centre($group)
  set flop [take_spare sdfh $near]
  lappend rows [list flag$index sdfh {} $flop error]
  foreach {name kind pins} [flag_gates $index $id] {
    lappend rows [list $name $kind $pins [take_spare $kind $near] error]
  }
}
set places [dict create port $anchor error $error_place]
foreach {name kind pins near} $shared_gates {
  lappend rows [list $name $kind $pins [take_spare $kind [dict get $places $near]] $near]
}

# Clock leaves and scan partners
# A flag flop is clocked from a leaf of the gate that clocks axi_error, since
# the read master's registers run behind it. Leaves that clock a register on
# a port path are left out, because rerouting a leaf moves the clock at its
# sinks and the port registers are held to their mean arrival. The flop on the
# chosen leaf nearest to the flag is its scan partner.
set clock_net [[$error_register findITerm CLK] getNet]
set clock_gate NULL
set net $clock_net
while {$clock_gate eq "NULL"} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    stop "axi_error's clock reaches no clock gate"
  }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock_gate $inst
  } else {
    set net [[$inst findITerm A] getNet]
  }
}
proc leaves_below {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend leaves {*}[leaves_below [[output_of $inst] getNet]]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}
set leaves [leaves_below [[output_of $clock_gate] getNet]]

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni [concat $clock_ports $scan_enable_port]} {
    lappend data_inputs $port
  }
}
set port_path_registers [dict create]
foreach pin [concat [get_fanout -from $data_inputs -flat -endpoints_only] \
                    [get_fanin -to [get_ports -filter "direction == output"] -flat -startpoints_only]] {
  set name [get_full_name $pin]
  dict set port_path_registers [string range $name 0 [expr {[string last / $name] - 1}]] 1
}
proc plain {name} {
  string map {\\ {}} $name
}

set chain_of [dict create]
set chain_file [open $base/reports/3_2_scan_chains.txt]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file
foreach line $chain_lines {
  dict set chain_of [plain [lindex $line 1]] [lindex $line 0]
}

set partners {}
set flag_leaves {}
foreach row [lrange $rows 0 end] {
  lassign $row name kind pins inst
  if {$kind ne "sdfh"} {
    continue
  }
  set where [centre $inst]
  set best NULL
  set best_distance inf
  foreach leaf $leaves {
    set usable 1
    set nearest NULL
    set nearest_distance inf
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[dict exists $port_path_registers [plain [$sink getName]]]} {
        set usable 0
        break
      }
      if {[dict exists $chain_of [plain [$sink getName]]] && [distance [centre $sink] $where] < $nearest_distance} {
        set nearest $sink
        set nearest_distance [distance [centre $sink] $where]
      }
    }
    if {$usable && $nearest ne "NULL" && $nearest_distance < $best_distance && $nearest ni $partners} {
      set best $nearest
      set best_distance $nearest_distance
      set best_leaf $leaf
    }
  }
  if {$best eq "NULL"} {
    stop "no clock leaf without port registers for $name"
  }
  lappend partners $best
  lappend flag_leaves $best_leaf
}

# Don't-touch off the used spares and their tie nets
set touched [dict create]
foreach row $rows {
  set inst [lindex $row 3]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}

global_route -start_incremental

# Wiring
# Each row's output gets a net of its own under the read master's name, and
# each input leaves its tie net for the signal it names.
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

foreach row $rows {
  lassign $row name kind pins inst
  if {$kind eq "sdfh"} {
    set pin QN
    set signal ${name}_n
  } else {
    set pin Y
    set signal $name
  }
  set net [odb::dbNet_create $block "$axi.burst_$signal"]
  if {$net eq "NULL"} {
    stop "net $axi.burst_$signal exists already"
  }
  [$inst findITerm $pin] connect $net
  dict set signals $signal $net
  dict set ::touched [$net getName] 1
}
foreach row $rows {
  lassign $row name kind pins inst
  foreach {pin signal} $pins {
    rewire [$inst findITerm $pin] [dict get $signals $signal]
  }
}

# Flags: next state, clock, and a place in the scan chain of their partner.
# The flag takes the partner's SI net, and its QN feeds the partner's SI.
set chain_inserts [dict create]
foreach index {0 1 2} partner $partners leaf $flag_leaves {
  set flop [lindex [lsearch -inline -index 0 $rows flag$index] 3]
  rewire [$flop findITerm D] [dict get $signals next$index]
  rewire [$flop findITerm CLK] $leaf
  rewire [$flop findITerm SE] [[$partner findITerm SE] getNet]
  set shift_in [[$partner findITerm SI] getNet]
  rewire [$flop findITerm SI] $shift_in
  rewire [$partner findITerm SI] [dict get $signals flag${index}_n]
  dict set chain_inserts [plain [$partner getName]] [$flop getName]
}

# axi_error takes count; the gate that drove its D is left driving nothing
rewire [$error_register findITerm D] [dict get $signals count]

# Every net whose pins changed is routed again
set predicted [lsort [dict keys $touched]]
foreach name $predicted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Wires held
# The detailed router clears its own violations by rerouting neighbours,
# which would change nets that the change does not touch. For the route every
# other routed net is made special, with its shapes copied as special wiring,
# which the router only avoids. Its own wire is kept and is its wire again
# once the copies are removed.
proc hold_wires {skip} {
  set held {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set box [$via getBBox]
        odb::dbSBox_create $copy $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $net setSpecial
    lappend held $net
  }
  return $held
}
proc release_wires {held} {
  foreach net $held {
    foreach copy [$net getSWires] {
      odb::dbSWire_destroy $copy
    }
    $net clearSpecial
  }
}

set held [hold_wires $touched]
puts "burst errors: [llength $held] routed nets held for the route"
set_thread_count $eco_route_threads
detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
set_thread_count $env(THREADS)
release_wires $held
puts "burst errors: the router's last count above takes each held copy for a short with its own wire; the finish stage checks the block"

# Nothing but wires changed
if {[cell_record] ne $cells_before} {
  stop "a cell was added, removed, moved or resized"
}
set open {}
foreach name $predicted {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open] > 0} {
  stop "[llength $open] changed nets are not routed: [lrange $open 0 9]"
}

write_db $env(BUILD)/5_3_eco.odb

# Reports
set file [open $reports/eco_spares.txt w]
puts $file "# Spares used by the change: name, master, group, function, and distance in um from what it was"
puts $file "# chosen near (port: the R port registers' mean place, error: axi_error)"
foreach row $rows {
  lassign $row name kind pins inst near
  regexp "^(${spare_prefix}g\[0-9\]+)_" [$inst getName] -> group
  puts $file [format "spare %s %s %s %s %.1f %s" [$inst getName] [[$inst getMaster] getName] $group $name \
    [distance [centre $inst] [dict get $places $near]] $near]
}
close $file

set file [open $reports/eco_nets.txt w]
puts $file "# Nets whose pins the change moved, each routed again"
foreach name $predicted {
  puts $file "net $name"
}
puts $file "nets_predicted [llength $predicted]"
close $file

set file [open $reports/eco_flags.txt w]
puts $file "# Flag flops: clock leaf and its sinks before the change, scan partner, its distance in um and chain"
foreach index {0 1 2} partner $partners leaf $flag_leaves {
  set flop [lindex [lsearch -inline -index 0 $rows flag$index] 3]
  set sinks 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && ![string match "${spare_prefix}*" [[$iterm getInst] getName]]} {
      incr sinks
    }
  }
  puts $file [format "flag%d %s %s %d %s %.1f %s" $index [$flop getName] [$leaf getName] $sinks \
    [$partner getName] [distance [centre $partner] [centre $flop]] [dict get $chain_of [plain [$partner getName]]]]
}
close $file

set file [open $reports/eco_scan_chains.txt w]
foreach line $chain_lines {
  set name [plain [lindex $line 1]]
  if {[dict exists $chain_inserts $name]} {
    puts $file "[lindex $line 0] [dict get $chain_inserts $name]"
  }
  puts $file $line
}
close $file

puts "burst errors: [llength $rows] spares, [llength $predicted] nets routed again"
