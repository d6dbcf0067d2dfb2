# Picture of the part of the routed 1.3 block that the change uses, with its
# standard cells, the used spares and the change's nets highlighted, at
# PICTURE_RESOLUTION um a pixel (0.1 by default)

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(BUILD)/6_final.def
set block [ord::get_db_block]
set die [$block getDieArea]

# Names from the change's reports
proc listed {path kind} {
  set names {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp "^$kind\\s+(\\S+)" $line -> name]} {
      lappend names $name
    }
  }
  close $file
  return $names
}
set spares [listed $env(BUILD)/reports/eco_spares.txt spare]
set nets [listed $env(BUILD)/reports/eco_nets.txt net]
if {[llength $spares] == 0 || [llength $nets] == 0} {
  error "picture: the change lists [llength $spares] spares and [llength $nets] nets"
}

# The viewer's names are patterns, so brackets are escaped
foreach name $spares {
  if {[$block findInst $name] eq "NULL"} {
    error "picture: no spare $name in the DEF"
  }
  select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight 4
}
foreach name $nets {
  if {[$block findNet $name] eq "NULL"} {
    error "picture: no net $name in the DEF"
  }
  select -type Net -name [string map {[ \\[ ] \\]} $name] -highlight 1
}

# The spares' extent with a margin, inside the die
set margin [expr {15 * [$block getDbUnitsPerMicron]}]
set box [[$block findInst [lindex $spares 0]] getBBox]
set x_min [$box xMin]
set y_min [$box yMin]
set x_max [$box xMax]
set y_max [$box yMax]
foreach name $spares {
  set box [[$block findInst $name] getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set area [lmap value [list [expr {max([$die xMin], $x_min - $margin)}] [expr {max([$die yMin], $y_min - $margin)}] \
                            [expr {min([$die xMax], $x_max + $margin)}] [expr {min([$die yMax], $y_max + $margin)}]] {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}]

set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.1}]
save_image -area $area -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $env(BUILD)/reports/eco_spares.png
exit
