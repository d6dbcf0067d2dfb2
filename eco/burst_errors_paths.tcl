# Slack of the change's paths, on one routed block
#
# In MODE func: every new endpoint (the flags' D and axi_error's D) at SS for
# setup and FF for hold, and the hold slack of the R port registers and of all
# registers on port paths. In MODE shift: the shift links that the flags' scan
# stitch made, into each flag's SI and from its QN into its partner's SI. The
# block is 1.2's or 1.3's, each timed with its own parasitics; on 1.2 the new
# rows read "none".

source [file join [file dirname [info script]] .. flow load.tcl]
set mode $env(MODE)
set scan_flop [lindex $scan_swap 1]

load_design 6_final $timing_corners
foreach corner $timing_corners {
  read_spef -corner $corner $env(BUILD)/6_final.spef
}
if {$mode eq "func"} {
  read_clocked_constraints
} else {
  set ::clock_tree_built 1
  read_sdc $env(SDC_SHIFT)
}

proc slack_row {label to} {
  set row [list $label]
  foreach {delay scene} {max slow min fast} {
    if {[llength $to] == 0} {
      lappend row none none
      continue
    }
    set paths [find_timing_paths -to $to -path_delay $delay -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend row none none
    } else {
      set path [lindex $paths 0]
      lappend row [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path startpoint]]
    }
  }
  return $row
}

proc pin_of {inst name} {
  get_pins "[get_full_name [sta::find_instance [$inst getName]]]/$name"
}

# The flags are the spare scan flops on a clock
set block [ord::get_db_block]
set flags {}
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]] && [string match "${scan_flop}*" [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && ![string match "${spare_prefix}*" [$clock getName]]} {
      lappend flags $inst
    }
  }
}
set flags [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flags]

set rows {}
if {$mode eq "func"} {
  set index 0
  foreach flag $flags {
    lappend rows [slack_row "flag [$flag getName] D" [pin_of $flag D]]
    incr index
  }
  if {[llength $flags] == 0} {
    lappend rows [slack_row "flags D" {}]
  }
  lappend rows [slack_row "axi_error D" [get_pins {u_cache.u_axi.axi_error$_DFF_P_/D}]]
  lappend rows [slack_row "R port registers D" [get_pins {u_cache.u_axi.port_valid$_DFF_P_/D u_cache.u_axi.port_last$_DFF_P_/D u_cache.u_axi.port_resp*/D u_cache.u_axi.port_id*/D}]]
  set data_inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {core_clk cfg_clk} && [get_full_name $port] ne $scan_enable_port} {
      lappend data_inputs $port
    }
  }
  lappend rows [slack_row "all port registers D" [get_fanout -from $data_inputs -flat -endpoints_only]]
} else {
  foreach flag $flags {
    lappend rows [slack_row "shift into [$flag getName]" [pin_of $flag SI]]
    foreach iterm [[[$flag findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend rows [slack_row "shift from [$flag getName]" [pin_of [$iterm getInst] SI]]
      }
    }
  }
  if {[llength $flags] == 0} {
    lappend rows [slack_row "shift links" {}]
  }
}

set file [open $env(PATHS_OUT) w]
foreach row $rows {
  puts $file [format "%-8s %-5s %-36s %8s  %-48s %8s  %s" $env(PATHS_LABEL) $mode {*}$row]
}
close $file
