# Floorplan: outline, macro row, pins and taps

source [file join [file dirname [info script]] load.tcl]

set_thread_count $env(THREADS)
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $env(BUILD)/1_synth.v
link_design $env(TOP)
read_sdc $env(SDC_FUNC)
source $env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Core size
# Flops count at the size of their scan twins, which replace them in the next
# stage, so that the core is at the start utilization when placement begins.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub "^[lindex $scan_swap 0]" [$master getName] [lindex $scan_swap 1] twin_name]} {
    set master [$db findMaster $twin_name]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $layout_grid) * $layout_grid}]
set core_width [expr {round($core_height * $aspect_ratio / $layout_grid) * $layout_grid}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core for %.0f%% %.2f x %.2f um" \
  $cell_area $macro_area [expr {100.0 * $start_utilization}] $core_width $core_height]

# Frozen outline
# Since RTL freeze the core keeps the size that the first full pass gave it,
# and the utilization follows the netlist instead.
if {[info exists frozen_core_size]} {
  lassign $frozen_core_size core_width core_height
  puts [format "Floorplan: frozen core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

# Macro row, west to east
# The mesh stores stand at the west end and the banks follow in pairs. Each
# pair is mirrored back to back so that their pins, all on the macros' left
# edge, face the pin channels. The lower mesh store stands 0.24 um (five M4
# tracks) below the upper one, whose lowest pin would otherwise lie too near
# the other's edge for M4 spacing.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}
}
set meshes [macros_of $mesh_macro]
set banks [macros_of $bank_macro]
if {[llength $meshes] != 2 || [llength $banks] != 8} {
  error "floorplan: expected 2 mesh stores and 8 banks, found [llength $meshes] and [llength $banks]"
}
set mesh_width [microns [[[lindex $meshes 0] getMaster] getWidth]]
set mesh_height [microns [[[lindex $meshes 0] getMaster] getHeight]]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set row_width [expr {$mesh_width + 5 * $channel_width + 8 * $bank_width}]
if {$row_width + $channel_width > $core_width} {
  error [format "floorplan: the macro row needs %.1f um and the core is %.1f um wide" $row_width $core_width]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left $core_margin
set core_top [expr {$core_margin + $core_height}]
set x $core_left
place_macro -macro_name [[lindex $meshes 0] getName] -location [list $x [expr {$core_top - $mesh_height}]] -orientation MY
place_macro -macro_name [[lindex $meshes 1] getName] \
  -location [list $x [expr {$core_top - 2 * $mesh_height - $macro_stack_gap}]] -orientation MY
set x [expr {$x + $mesh_width + $channel_width}]
foreach {west east} $banks {
  place_macro -macro_name [$west getName] -location [list $x [expr {$core_top - $bank_height}]] -orientation R0
  place_macro -macro_name [$east getName] -location [list [expr {$x + $bank_width}] [expr {$core_top - $bank_height}]] -orientation MY
  set x [expr {$x + 2 * $bank_width + $channel_width}]
}
foreach inst [concat $meshes $banks] {
  $inst setPlacementStatus FIRM
}

# Pins
# The top level is built against release 1.1's pins, so every signal pin
# keeps 1.1's layer, shape and place. 1.0 placed them by edge: AXI on the west
# edge below the macro row, pixels on the east edge, and the rest on the south
# edge (register port to the west, clocks in the middle, resets and scan to
# the east, each chain's pins side by side).
source [file join [file dirname [info script]] pins_release_1_1.tcl]
set units [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set pinned 0
foreach pin $frozen_pins {
  lassign $pin name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: release 1.1 has a pin $name, which is no port here"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
  $bpin setPlacementStatus PLACED
  incr pinned
}
set ports [llength [get_ports *]]
if {$pinned != $ports} {
  error "floorplan: $pinned frozen pins for $ports ports"
}

# Taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros
write_db $env(BUILD)/2_1_floorplan.odb
