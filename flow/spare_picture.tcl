# Picture of the routed block with the spare cells highlighted, at
# PICTURE_RESOLUTION um a pixel (0.25 by default)

source [file join [file dirname [info script]] settings.tcl]
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(BUILD)/6_final.def
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}]

select -type Inst -name "${spare_prefix}*" -highlight 0
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.25}]
save_image -area $area -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $env(BUILD)/reports/6_spare_cells.png
exit
