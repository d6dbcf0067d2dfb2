# Picture of the routed block with the core_clk tree over the standard cells,
# at PICTURE_RESOLUTION um a pixel (0.25 by default, the coarsest at which the
# viewer still draws the cells). The tree's buffers and gates are in red and
# the wires between them in yellow, and the spare cells are marked in their
# own color. The leaf wires to the registers are left out, since they would
# cover the block.

source [file join [file dirname [info script]] settings.tcl]
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(BUILD)/6_final.def
set block [ord::get_db_block]

# The tree down to its last buffers and gates
set nets {}
set cells {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set feeds 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
      continue
    }
    lappend cells [[$iterm getInst] getName]
    set feeds 1
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  if {$feeds} {
    lappend nets [$net getName]
  }
}
if {[llength $cells] < 100} {
  error "clock picture: only [llength $cells] cells found on the core_clk tree"
}
puts "clock picture: [llength $cells] cells and [llength $nets] nets of the core_clk tree"

# The viewer's names are patterns, so brackets are escaped
foreach name $nets {
  select -type Net -name [string map {[ \\[ ] \\]} $name] -highlight 1
}
foreach name $cells {
  select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight 4
}
set spares [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] $spare_prefix*]]
if {$spares == 0} {
  error "clock picture: no spare cells named $spare_prefix*"
}
select -type Inst -name $spare_prefix* -highlight 2
puts "clock picture: $spares spare cells marked"

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}]
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.25}]
save_image -area $area -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $env(BUILD)/reports/6_clock_tree.png
exit
