# Route of a metal-only change's nets with every other routed net held
#
# Sourced by the change's script once its edits are made, in the repair
# stage's place. The script calls global_route -start_incremental before its
# first edit and sets route_nets to the names of every net whose pins it moved.

set block [ord::get_db_block]
set reports $env(BUILD)/reports
file mkdir $reports

# Listed nets without their old wires
set route_skip [dict create]
foreach name $route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set route_skip $name 1
}
global_route -end_incremental

# Wires held
# The detailed router clears its own violations by rerouting neighbours,
# which would change nets that the change does not touch. For the route every
# other routed net is made special, with its shapes copied as special wiring,
# which the router only avoids. Its own wire is kept and is its wire again
# once the copies are removed.
set held_nets {}
set held_shapes [odb::dbWireShapeItr]
set held_shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_skip [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set copy [odb::dbSWire_create $net ROUTED]
  $held_shapes begin [$net getWire]
  while {[$held_shapes next $held_shape]} {
    if {[$held_shape isVia]} {
      set via [$held_shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $copy $via [expr {[$held_shape xMin] - [$box xMin]}] [expr {[$held_shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $copy [$held_shape getTechLayer] [$held_shape xMin] [$held_shape yMin] \
        [$held_shape xMax] [$held_shape yMax] NONE
    }
  }
  $net setSpecial
  lappend held_nets $net
}
puts "held route: [llength $held_nets] routed nets held, [llength $route_nets] to route"

set_thread_count $eco_route_threads
detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
set_thread_count $env(THREADS)

# Wires released
foreach net $held_nets {
  foreach copy [$net getSWires] {
    odb::dbSWire_destroy $copy
  }
  $net clearSpecial
}
puts "held route: the router's last count above takes each held copy for a short with its own wire; the finish stage checks the block"

# Every listed net with two pins or more is routed
set open {}
foreach name $route_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open] > 0} {
  error "held route: [llength $open] nets are not routed: [lrange $open 0 9]"
}
