# Shared start of every stage after the floorplan

source [file join [file dirname [info script]] settings.tcl]

proc load_stage {stage} {
  set_thread_count $::env(THREADS)
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  read_db $::env(BUILD)/$stage.odb
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_supply_layer_rc
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
}

# The platform gives M8 and M9 no resistance, which the drop analysis needs
proc set_supply_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
