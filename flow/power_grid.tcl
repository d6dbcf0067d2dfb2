# Power grid, and its static drop with estimated currents before placement

source [file join [file dirname [info script]] load.tcl]
load_stage 2_2_scan_swap

set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Grid over the logic
# Rails on M1 and M2 join M5 and M6 straps, and M7, M8 and M9 cover the
# whole block. The supply pins of the block are its M9 straps.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset

# Second set of M8 and M9 straps over the macro row
# The macros draw about four times the power density of the logic, so the
# mesh above them gets twice the straps: M8 across the row's height and M9
# across its width, where they run the full height of the core.
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_left [microns [$core xMin]]
set core_top [microns [$core yMax]]
set row_bottom $core_top
set row_east $core_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [microns [$box yMin]])}]
    set row_east [expr {max($row_east, [microns [$box xMax]])}]
  }
}
set half_pitch [expr {$top_strap_pitch / 2}]
set first_row_strap [expr {ceil(($row_bottom - $core_bottom - $top_strap_offset) / $top_strap_pitch) \
  * $top_strap_pitch + $top_strap_offset + $half_pitch}]
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_width \
  -pitch $top_strap_pitch -offset $first_row_strap \
  -number_of_straps [expr {int(($core_top - $core_bottom - $first_row_strap) / $top_strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_width \
  -pitch $top_strap_pitch -offset [expr {$top_strap_offset + $half_pitch}] \
  -number_of_straps [expr {int(ceil(($row_east - $core_left) / $top_strap_pitch))}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Grid over the macros
# M5 straps cross the macros' M4 supply stripes. M5 and M7 both run north to
# south, so M6 straps cross them to join the two.
define_pdn_grid -name macros -macro -default -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

pdngen -failed_via_report $env(BUILD)/reports/2_3_failed_vias.rpt
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $env(BUILD)/2_3_power_grid.odb

# Supply pads
# Each rail has 16 um pads on a 50 um pitch, the two rails offset by half a
# pitch in both directions. Sign-off takes the M9 straps under each pad as
# sources, one point a strap at the pad's centre.
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set pads {}
foreach {net offset} {VDD 0.25 VSS 0.75} {
  for {set x [expr {$offset * $pad_pitch}]} {$x < $die_width} {set x [expr {$x + $pad_pitch}]} {
    for {set y [expr {$offset * $pad_pitch}]} {$y < $die_height} {set y [expr {$y + $pad_pitch}]} {
      dict lappend pads $net [list $x $y]
    }
  }
}
set sources [open $env(BUILD)/reports/2_3_power_sources.toml w]
puts $sources "# M9 straps under the supply pads, for the sign-off's power sources"
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [microns [$wire xMin]] [microns [$wire xMax]] [microns [$wire yMin]] [microns [$wire yMax]]]
      }
    }
  }
  set points {}
  foreach pad [dict get $pads $net] {
    lassign $pad x y
    set landed 0
    foreach strap $straps {
      lassign $strap x0 x1 y0 y1
      if {$x0 >= $x - $pad_size / 2 && $x1 <= $x + $pad_size / 2 && $y0 <= $y && $y1 >= $y} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] $y]
        incr landed
      }
    }
    if {$landed == 0} {
      error [format "power grid: the %s pad at (%.1f, %.1f) covers no M9 strap of its net" $net $x $y]
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

# Static drop with estimated currents
# The standard cells are spread evenly over the free rows in this session
# only, and their estimated power is shared out by cell area, as clock and
# high-fanout nets have no buffers yet. Each macro draws the power that the
# limits give it, and the supply pads above are the sources.
set file [open $env(LIMITS)]
set limits [read $file]
close $file
regexp {ir_drop_pct\s*=\s*([0-9.]+)} $limits -> drop_limit
set macro_power [dict create]
foreach {-> macro milliwatts} [regexp -all -inline {macro_mw\.(\w+)\s*=\s*([0-9.]+)} $limits] {
  dict set macro_power $macro $milliwatts
}

with_output_to_variable power_text {report_power}
regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total_power
regexp {\nMacro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> library_macro_power
set cell_power [expr {$total_power - $library_macro_power}]

set segments {}
set free_length 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
  incr free_length [expr {[$box xMax] - [$box xMin]}]
}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] && ![$master isBlock]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set step [expr {double($free_length) / max(1, [llength $cells])}]
set position [expr {$step / 2}]
set segment 0
foreach inst $cells {
  set master [$inst getMaster]
  lassign [lindex $segments $segment] x0 x1 y orient
  while {$position > $x1 - $x0 && $segment < [llength $segments] - 1} {
    set position [expr {$position - ($x1 - $x0)}]
    incr segment
    lassign [lindex $segments $segment] x0 x1 y orient
  }
  $inst setOrient $orient
  $inst setLocation [expr {min($x0 + round($position), $x1 - [$master getWidth])}] $y
  $inst setPlacementStatus PLACED
  set position [expr {$position + $step}]
  set share [expr {double([$master getWidth]) * [$master getHeight] / $cell_area}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_power * $share}]
}

set assumed_macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set watts [expr {[dict get $macro_power $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set assumed_macro_power [expr {$assumed_macro_power + $watts}]
  }
}

set report [open $env(BUILD)/reports/2_3_power_grid.rpt w]
puts $report "Static drop with estimated currents, before placement"
puts $report [format "Sources: %.0f um pads on a %.0f um pitch per rail" $pad_size $pad_pitch]
puts $report [format "Power: standard cells %.1f mW by area, macros %.1f mW" [expr {$cell_power * 1e3}] [expr {$assumed_macro_power * 1e3}]]
set worst 0.0
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set pad_file $env(BUILD)/reports/2_3_pads_$net.csv
  set file [open $pad_file w]
  foreach pad [dict get $pads $net] {
    lassign $pad x y
    puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad_size $volts]
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltages $env(BUILD)/reports/2_3_voltage_$net.csv
  analyze_power_grid -net $net -vsrc $pad_file -voltage_file $voltages

  set extreme $volts
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set volt [lindex [split $line ,] end]
    if {![string is double -strict $volt]} {
      continue
    }
    set extreme [expr {$net eq "VSS" ? max($extreme, $volt) : min($extreme, $volt)}]
  }
  close $file
  set drop [expr {abs($volts - $extreme)}]
  set percent [expr {100.0 * $drop / $supply_volts}]
  set worst [expr {max($worst, $percent)}]
  puts $report [format "%s: worst drop %.1f mV, %.2f%% of %.2f V" $net [expr {$drop * 1e3}] $percent $supply_volts]
}
puts $report [format "Limit: %.1f%%" $drop_limit]
close $report
set file [open $env(BUILD)/reports/2_3_power_grid.rpt]
puts [read $file]
close $file
if {$worst > $drop_limit} {
  error [format "power grid: estimated drop %.2f%% is over the limit of %.1f%%" $worst $drop_limit]
}
