# Port slacks of the final block, or of its timing view in a wrapper, at one
# corner (CORNER), for the comparison of the view with the block
# Both sides get the same plain constraints: each port of the west, east and
# south edges at 0 ps from its clock's edge at the clock port, propagated
# clocks, and no derate or uncertainty, since the view holds them already.

source [file join [file dirname [info script]] load.tcl]
set corner $env(CORNER)
set side $env(SIDE)
set work $env(BUILD)/views_compare
if {$side eq "block"} {
  load_design 6_final $corner
  read_spef $env(BUILD)/6_final.spef
} else {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
  read_liberty $env(BUILD)/views/$env(TOP)_$corner.lib
  read_verilog $work/wrapper.v
  link_design $env(TOP)_wrapper
}

# Clocks and ports
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group core_clk -group cfg_clk
set core_ports [get_ports {m_axi_* pix_*}]
set cfg_ports [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*] frame_start}]
foreach {clock ports} [list core_clk $core_ports cfg_clk $cfg_ports] {
  set_input_delay 0 -clock $clock [get_ports -filter "direction == input" $ports]
  set_output_delay 0 -clock $clock [get_ports -filter "direction == output" $ports]
}
set_load 4 [all_outputs]

# Worst setup and hold slack through each port
set file [open $work/${side}_$corner.txt w]
foreach port [concat $core_ports $cfg_ports] {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set line [get_full_name $port]
  foreach delay {max min} {
    set path_end [lindex [find_timing_paths $direction $port -path_delay $delay -group_path_count 1] 0]
    append line " " [expr {$path_end eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path_end slack]]]}]
  }
  puts $file $line
}
close $file
