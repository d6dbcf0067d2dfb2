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

# Top mesh, lined up with the supply pads
# Every pad row has an M8 strap of its rail through the pads' centres, and
# every pad covers three M9 straps of its rail, so that each feed point stands
# on an M8 to M9 via. A feed point between two M8 straps would push its whole
# current along several microns of thin M9 first. The two rails' pads are half
# a pad pitch apart, so the M8 pitch is a fifth of the pad pitch and the M9
# pitch a tenth, with the other rail's strap half a pitch on. M9 straps stand a
# quarter of their pitch west of the VDD pads' centres, and so east of the VSS
# pads' centres, which puts three under every pad.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]

# First strap inside the core, as the offset of its centre and its rail
proc first_strap {vdd_centre core_edge pitch width} {
  set step [expr {int(ceil(($core_edge + $width / 2 - $vdd_centre) / ($pitch / 2)))}]
  set offset [expr {$vdd_centre + $step * $pitch / 2 - $core_edge}]
  list $offset [expr {$step % 2 == 0 ? "POWER" : "GROUND"}]
}
set first_pad [expr {$pad_pitch / 4}]
lassign [first_strap $first_pad $core_bottom $m8_strap_pitch $m8_strap_width] m8_offset m8_rail
lassign [first_strap [expr {$first_pad - $m9_strap_pitch / 4}] $core_left $m9_strap_pitch $m9_strap_width] m9_offset m9_rail
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] \
  -pitch $m8_strap_pitch -offset $m8_offset -starts_with $m8_rail
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] \
  -pitch $m9_strap_pitch -offset $m9_offset -starts_with $m9_rail

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Grid over the macros
# M5 straps cross the macros' M4 supply stripes. M5 and M7 both run north to
# south, so M6 straps cross them to join the two. The macros draw about four
# times the power density of the logic, so M6 and M7 are twice as dense over
# them as over the logic. The grid's halo is half the rows' own, because with
# the full one the row under the lower mesh store keeps no VSS via to M5 along
# the store's width.
define_pdn_grid -name macros -macro -default -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch [expr {$m7_strap_pitch / 2}] -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen -failed_via_report $env(BUILD)/reports/2_3_failed_vias.rpt
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $env(BUILD)/2_3_power_grid.odb

# Supply pads
# Each rail has 16 um pads on a 50 um pitch, the two rails offset by half a
# pitch in both directions. Sign-off feeds each M9 strap under a pad at one
# point, a square of the strap's width at the pad's centre, and the drop check
# below takes the same points.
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
set feeds {}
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
        dict lappend feeds $net [list [expr {($x0 + $x1) / 2}] $y [expr {$x1 - $x0}]]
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
# high-fanout nets have no buffers yet. Each macro draws its own power with its
# clock pin toggling every cycle, as in the sign-off workload, plus the power
# that the limits add to it. The feed points above are the sources.
set file [open $env(LIMITS)]
set limits [read $file]
close $file
regexp {ir_drop_pct\s*=\s*([0-9.]+)} $limits -> drop_limit
set macro_power [dict create]
foreach {-> macro milliwatts} [regexp -all -inline {macro_mw\.(\w+)\s*=\s*([0-9.]+)} $limits] {
  dict set macro_power $macro $milliwatts
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_power_activity -pins [get_pins [$inst getName]/$macro_clock_pin] -activity 2 -duty 0.5
  }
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
    set own [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] end]
    set watts [expr {$own + [dict get $macro_power $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set assumed_macro_power [expr {$assumed_macro_power + $watts}]
  }
}

# Sign-off takes M8 and M9 at 0.401 ohm a square, as M7, which is more than
# the extraction rules that the other stages give them.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

set report [open $env(BUILD)/reports/2_3_power_grid.rpt w]
puts $report "Static drop with estimated currents, before placement"
puts $report [format "Sources: %.0f um pads on a %.0f um pitch per rail, fed at the M9 straps under them" $pad_size $pad_pitch]
foreach net {VDD VSS} {
  puts $report [format "%s: %d feed points" $net [llength [dict get $feeds $net]]]
}
puts $report [format "Power: standard cells %.1f mW by area, macros %.1f mW with their own" [expr {$cell_power * 1e3}] [expr {$assumed_macro_power * 1e3}]]
set worst 0.0
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set feed_file $env(BUILD)/reports/2_3_feeds_$net.csv
  set file [open $feed_file w]
  foreach feed [dict get $feeds $net] {
    lassign $feed x y width
    puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltages $env(BUILD)/reports/2_3_voltage_$net.csv
  analyze_power_grid -net $net -vsrc $feed_file -voltage_file $voltages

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
set drop_target [expr {$drop_limit - $drop_margin_pct}]
puts $report [format "Limit: %.1f%%, less a margin of %.1f%% for the estimate: %.1f%%" $drop_limit $drop_margin_pct $drop_target]
close $report
set file [open $env(BUILD)/reports/2_3_power_grid.rpt]
puts [read $file]
close $file
if {$worst > $drop_target} {
  error [format "power grid: estimated drop %.2f%% is over the limit of %.1f%% less the margin of %.1f%%" \
    $worst $drop_limit $drop_margin_pct]
}
