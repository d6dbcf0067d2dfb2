# Release 1.1: R data of an error beat is queued as zeros
#
# The change is made on the routed 1.0 block. One AND gate decodes an OKAY
# response from the registered R response, and one AND gate per data bit sits
# where the registered R data fans out to the four R queue entries. The new
# cells go into free sites with every other cell locked, and only the changed
# nets are routed again. Repair on extracted parasitics follows as its own
# stage.

source [file join [file dirname [info script]] .. flow load.tcl]
load_design eco_start $timing_corners
set block [ord::get_db_block]
set reports $env(BUILD)/reports
file mkdir $reports

set and_master AND2x2_ASAP7_75t_L
set unit u_cache.u_axi
set data_bits 128
set queue_entries 4

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return $net
}

# Driver of a net, and the net ahead of any buffers that drive it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_ahead_of_buffers {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# Registered R response
# Each flop keeps its RTL name and holds the true value, so QN is the
# inverted response bit. The D pin must come from the port through buffers.
set response_qn {}
foreach bit {0 1} {
  set flop [find_inst "$unit.port_resp\[$bit\]\$_DFF_P_"]
  set source [net_ahead_of_buffers [pin_net $flop D]]
  set port [$block findBTerm "m_axi_rresp\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] ne $source} {
    error "eco: port_resp\[$bit\] is not loaded from m_axi_rresp\[$bit\] through buffers"
  }
  lappend response_qn [pin_net $flop QN]
}

# Fan-out point of each data bit
# The four entries' D pins of a bit are traced back through buffers to one
# net, the output of the inverter behind port_data's QN. Every load of that
# net must be a queue D pin or a buffer towards one.
set fanout_nets {}
for {set bit 0} {$bit < $data_bits} {incr bit} {
  set roots {}
  for {set entry 0} {$entry < $queue_entries} {incr entry} {
    set flop [find_inst "$unit.queue_data\[$entry\]\[$bit\]\$_DFFE_PP_"]
    lappend roots [net_ahead_of_buffers [pin_net $flop D]]
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    error "eco: the queue entries of data bit $bit are fed from [llength $roots] nets"
  }
  set root [lindex $roots 0]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {!([string match "$unit.queue_data*" [$load getName]] && $pin eq "D")
        && ![string match BUF* [[$load getMaster] getName]]} {
      error "eco: data bit $bit also loads [$load getName]/$pin"
    }
  }
  lappend fanout_nets $root
}

# Fill leaves the rows, so that the new cells find room
remove_fillers
global_route -start_incremental

# Gates
set master [[ord::get_db] findMaster $and_master]
set added {}
set rerouted {}

proc new_signal_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc place_near {inst others} {
  set x 0
  set y 0
  foreach other $others {
    lassign [$other getLocation] other_x other_y
    incr x $other_x
    incr y $other_y
  }
  set count [llength $others]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

set okay_net [new_signal_net "$unit.eco_beat_okay"]
set okay_gate [odb::dbInst_create $block $master "$unit.eco_okay_gate"]
[$okay_gate findITerm A] connect [lindex $response_qn 0]
[$okay_gate findITerm B] connect [lindex $response_qn 1]
[$okay_gate findITerm Y] connect $okay_net
place_near $okay_gate [list [find_inst "$unit.port_resp\[0\]\$_DFF_P_"] [find_inst "$unit.port_resp\[1\]\$_DFF_P_"]]
lappend added $okay_gate
lappend rerouted {*}$response_qn $okay_net

set bit 0
foreach root $fanout_nets {
  set data_net [new_signal_net "$unit.eco_queue_data_$bit"]
  set loads {}
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $data_net
  }
  set gate [odb::dbInst_create $block $master "$unit.eco_zero_data_$bit"]
  [$gate findITerm A] connect $root
  [$gate findITerm B] connect $okay_net
  [$gate findITerm Y] connect $data_net
  place_near $gate [list [[net_driver $root] getInst]]
  lappend added $gate
  lappend rerouted $root $data_net
  incr bit
}
global_connect
puts "eco: [llength $added] gates added on [llength [lsort -unique $rerouted]] nets"

# Placement of the new gates
# Every other cell is locked, so only the new gates move to free sites.
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the changed nets
foreach net [lsort -unique $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement [concat $decap_cells $filler_cells]
global_connect

# Detailed route of the changed nets
set_thread_count $eco_route_threads
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set_thread_count $env(THREADS)

drt::check_drc -output_file $reports/eco_drc.rpt
set file [open $reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
set open {}
foreach net [lsort -unique $rerouted] {
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
puts "eco: $markers router violations, $antennas antenna violations, [llength $open] unrouted nets"
if {$markers > 0 || $antennas > 0 || [llength $open] > 0} {
  error "eco: the routed block has $markers router violations, $antennas antenna violations\
    and [llength $open] unrouted nets [lrange $open 0 9]"
}

# Change list
set file [open $reports/eco_changes.rpt w]
puts $file [format "%-40s %-22s %10s %10s  %s" instance master x_um y_um inputs]
foreach inst $added {
  lassign [$inst getLocation] x y
  set inputs {}
  foreach pin {A B} {
    lappend inputs "$pin [[[$inst findITerm $pin] getNet] getName]"
  }
  puts $file [format "%-40s %-22s %10.3f %10.3f  %s" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y] [join $inputs {, }]]
}
puts $file ""
puts $file "Nets routed again: [llength [lsort -unique $rerouted]]"
foreach net [lsort -unique $rerouted] {
  puts $file "  [$net getName]"
}
close $file

write_db $env(BUILD)/5_2_route.odb
