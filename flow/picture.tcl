# Layout picture of a stage's DEF (PICTURE_STAGE, the placed block by default), at
# PICTURE_RESOLUTION um a pixel (0.25 by default)

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
set stage 3_place
if {[info exists env(PICTURE_STAGE)]} {
  set stage $env(PICTURE_STAGE)
}
read_def $env(BUILD)/$stage.def

set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $env(BUILD)/reports/$stage.png
