# Worst paths of one mode, MODE, at one corner, CORNER, on the final block
# At the slow corner the groups of the specification's timing budgets come
# first, then the five worst setup paths; at the fast corner the five worst
# hold paths. Each path is also written in full as JSON.

source [file join [file dirname [info script]] load.tcl]
set corner $env(CORNER)
set mode $env(MODE)
load_design 6_final $corner
read_spef $env(BUILD)/6_final.spef
set ::clock_tree_built 1
read_sdc $env(SDC)

set delay [expr {$corner eq "fast" ? "min" : "max"}]
set name $env(BUILD)/reports/6_paths_${mode}_$corner
set report [open $name.rpt w]
set json [open $name.json w]
puts $json "\["

proc ps {value} {
  format %.1f [sta::time_sta_ui $value]
}

# One line per path, and the path in full as JSON
set first_path 1
proc write_path {label path_end} {
  global report json delay first_path
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set end [get_full_name [$path pin]]
  puts $report [format "%-22s %8s ps  %s -> %s" $label [ps [$path_end slack]] $start $end]
  with_output_to_variable text {report_checks -path_delay $delay -through [$path pin] -from [[$path start_path] pin] -format json}
  if {!$first_path} {
    puts $json ","
  }
  set first_path 0
  puts $json "{\"label\": \"$label\", \"report\": $text}"
}

proc worst {args} {
  global delay
  lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args] 0
}

# Budget groups at SS
if {$corner eq "slow" && $mode eq "func"} {
  set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
  set banks [get_cells -filter "ref_name =~ fakeram_256x128*"]
  set bank_data [get_cells {u_cache.g_bank*.u_bank.data[*}]
  foreach {label arguments} [list \
    miss_flag_to_gates [list -from [get_cells u_cache.miss_flag*] -to $gate_enables] \
    conflict_flag_to_gates [list -from [get_cells u_cache.u_arbiter.conflict_flag*] -to $gate_enables] \
    output_flags_to_gates [list -from [get_cells {u_output_left.output_flag* u_output_right.output_flag*}] -to $gate_enables] \
    sram_to_bank_data [list -from $banks -to $bank_data] \
    bank_data_to_eyes [list -from $bank_data] \
    west_inputs [list -from [get_ports {m_axi_*}]] \
    west_outputs [list -to [get_ports {m_axi_*}]] \
    east_inputs [list -from [get_ports {pix_*}]] \
    east_outputs [list -to [get_ports {pix_*}]]] {
    write_path $label [worst {*}$arguments]
  }
}

# Five worst paths
set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
set ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends]
set rank 0
foreach path_end [lrange $ends 0 4] {
  write_path [format "%s_%d" [expr {$delay eq "max" ? "setup" : "hold"}] [incr rank]] $path_end
}

# What the clock takes from the near-critical paths at SS
# Capture minus launch arrival plus the common-path credit, over every path
# from a register that ends within 60 ps of failing. Clock gate enables are
# counted apart, since the gates are clocked ahead of their registers by
# design. The specification's section Timing budgets allows the clock 45 ps
# of a register path at 833 ps.
if {$corner eq "slow" && $mode eq "func"} {
  set near [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 60]
  # clk_skew holds the setup uncertainty of the SDC, which is taken off
  set setup_uncertainty 30.0
  foreach kind {registers gates} {
    set costs($kind) {}
    set worst_cost($kind) -1e9
    set worst_end($kind) ""
  }
  foreach path_end $near {
    if {![$path_end is_check]} {
      continue
    }
    set end [get_full_name [[$path_end path] pin]]
    if {[string first / [get_full_name [[[$path_end path] start_path] pin]]] < 0} {
      continue
    }
    set kind [expr {[string match */ENA $end] ? "gates" : "registers"}]
    set cost [expr {[sta::time_sta_ui [$path_end clk_skew]] - $setup_uncertainty}]
    lappend costs($kind) $cost
    if {$cost > $worst_cost($kind)} {
      set worst_cost($kind) $cost
      set worst_end($kind) $end
    }
  }
  foreach kind {registers gates} {
    set count [llength $costs($kind)]
    set mean [expr {$count > 0 ? [tcl::mathop::+ {*}$costs($kind)] / $count : 0.0}]
    puts $report [format "clock_cost %s endpoints %d within 60 ps, mean %.1f ps, largest %.1f ps at %s" \
      $kind $count $mean $worst_cost($kind) $worst_end($kind)]
  }
}

puts $json "\]"
close $json
close $report
set file [open $name.rpt]
puts [read $file]
close $file
