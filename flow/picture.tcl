# Layout picture of the placed block, drawn by OpenROAD from the DEF

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(BUILD)/3_place.def

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $env(BUILD)/reports/3_place.png
