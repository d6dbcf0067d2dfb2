# Cells, taps and macros over the core area of one layout (database or DEF)

source [file join [file dirname [info script]] .. .. flow settings.tcl]
if {[file extension $env(CHECK_DB)] eq ".def"} {
  read_lef $env(TECH_LEF)
  foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $env(CHECK_DB)
} else {
  read_db $env(CHECK_DB)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc area_of {master} {
  global units
  expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# Areas by kind
# Filler and decap cells (class CORE SPACER) only close the gaps after
# placement, so they count apart. Spare and tie cells are placed cells of the
# design and count among the cells.
set cell_area 0.0
set spare_area 0.0
set fill_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + [area_of $master]}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + [area_of $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_of $master]}]
    incr cells
    if {[string match "$spare_prefix*" [$inst getName]]} {
      set spare_area [expr {$spare_area + [area_of $master]}]
      incr spares
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set used [expr {$cell_area + $tap_area + $macro_area}]
puts [format "utilization cells %d spares %d cell_um2 %.3f spare_um2 %.3f tap_um2 %.3f macro_um2 %.3f fill_um2 %.3f core_um2 %.3f percent %.3f filled_percent %.3f" \
  $cells $spares $cell_area $spare_area $tap_area $macro_area $fill_area $core_area \
  [expr {100.0 * $used / $core_area}] [expr {100.0 * ($used + $fill_area) / $core_area}]]
