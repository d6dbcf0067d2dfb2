# Layout picture of a stage's DEF (PICTURE_STAGE, the placed block by default)

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
set stage 3_place
if {[info exists env(PICTURE_STAGE)]} {
  set stage $env(PICTURE_STAGE)
}
read_def $env(BUILD)/$stage.def

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $env(BUILD)/reports/$stage.png
