# Picture of the routed 1.3 block with the used spares and the change's nets
# highlighted, at PICTURE_RESOLUTION um a pixel (0.25 by default)

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(BUILD)/6_final.def
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}]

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

set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.25}]
save_image -area $area -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $env(BUILD)/reports/eco_spares.png
exit
