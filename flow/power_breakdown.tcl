# Power of every instance in one activity window, typical corner

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_def $env(POWER_DEF)
read_sdc $env(SDC_FUNC)
read_spef $env(POWER_SPEF)
set_propagated_clock [all_clocks]
read_vcd -scope $env(POWER_SCOPE) $env(POWER_VCD)
puts "power pins [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]"
report_power
report_power -format json > $env(POWER_GROUPS)

# Instances
set scene [sta::cmd_scene]
set table [open $env(POWER_INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set watched {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst $scene]] \t]
  if {[regexp {^(fakeram_|ICG|DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell] || [string match macro_clock* [get_full_name $inst]]} {
    lappend watched $inst
  }
}
close $table

# Pins of macros, clock gates, registers and macro clock buffers
# Slews are in ps and the capacitance of each pin's net in farads. The
# macros' Liberty charges energy per pin toggle, so their power splits by pin
# from these activities.
set_cmd_units -time ps -capacitance fF
set table [open $env(POWER_PINS) w]
puts $table "instance\tcell\tpin\tdirection\ttoggles_per_s\tduty\torigin\tslew_ps\tnet_f"
foreach inst $watched {
  set cell [get_property $inst ref_name]
  foreach pin [get_pins -quiet -of_objects $inst] {
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    lassign [get_property $pin activity] toggles duty origin
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell [get_property $pin lib_pin_name] \
      [get_property $pin direction] $toggles $duty $origin [get_property $pin slew_max] \
      [$net capacitance $scene max]] \t]
  }
}
close $table
puts "POWER BREAKDOWN WRITTEN"
