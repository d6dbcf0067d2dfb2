# Worst paths through the changed logic, on one block
#
# 1.0's block and the ECO's are timed alike, each with its own parasitics,
# setup at the slow corner and hold at the fast one. On 1.0 the response
# register reaches the queue through nothing, so those rows read "none".

source [file join [file dirname [info script]] .. flow load.tcl]
set unit u_cache.u_axi

proc path_rows {label} {
  global unit
  set data [get_cells "$unit.port_data*"]
  set response [get_cells "$unit.port_resp*"]
  set queue [get_pins -of_objects [get_cells "$unit.queue_data*"] -filter "name == D"]
  set error_flag [get_pins "$unit.axi_error*/D"]
  set rows {}
  foreach {group from to} [list "data to queue" $data $queue "response to queue" $response $queue \
                             "response to error flag" $response $error_flag] {
    set row [list $label $group]
    foreach {delay scene} {max slow min fast} {
      set paths [find_timing_paths -from $from -to $to -path_delay $delay -scenes $scene -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend row none none
      } else {
        set path [lindex $paths 0]
        lappend row [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]]
      }
    }
    lappend rows $row
  }
  return $rows
}

load_design 6_final $timing_corners
foreach corner $timing_corners {
  read_spef -corner $corner $env(BUILD)/6_final.spef
}
read_clocked_constraints

set file [open $env(PATHS_OUT) w]
foreach row [path_rows $env(PATHS_LABEL)] {
  puts $file [format "%-8s %-24s %10s  %-52s %10s  %s" {*}$row]
}
close $file
