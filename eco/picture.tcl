# Picture of the ECO's corner of the block, the new gates highlighted

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(BUILD)/6_final.def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The new gates' box, with a margin
set margin 8.0
set box {}
foreach inst [$block getInsts] {
  if {[string match "u_cache.u_axi.eco_*" [$inst getName]]} {
    set bbox [$inst getBBox]
    set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq {}} {
      set box $corners
    } else {
      lassign $box x0 y0 x1 y1
      lassign $corners a0 b0 a1 b1
      set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
}
if {$box eq {}} {
  error "picture: no ECO gate in the DEF"
}
set area [lmap value $box sign {-1 -1 1 1} {expr {double($value) / $units + $sign * $margin}}]
lassign $area x0 y0 x1 y1
set resolution [expr {($x1 - $x0) / 640.0}]

select -type Inst -name "u_cache.u_axi.eco_*" -highlight 0
save_image -area $area -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Signal false} \
  -display_option {Nets/Ground false} $env(BUILD)/reports/eco_gates.png
exit
