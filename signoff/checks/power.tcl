# Power of one activity window, typical corner, from a simulation dump

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_def $env(CHECK_DEF)
read_sdc $env(SDC_FUNC)

# Parasitics
if {$env(CHECK_SPEF) ne ""} {
  read_spef $env(CHECK_SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

read_vcd -scope $env(POWER_SCOPE) $env(POWER_VCD)
puts "power pins [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]"
report_power
report_power -format json > $env(POWER_JSON)
