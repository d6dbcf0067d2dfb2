# Clock arrival at every flop and macro clock pin, slow corner, propagated clocks

source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $env(CHECK_DEF)
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Parasitics
# Extracted ones where the layout has them, else estimated from placement
# with the clock wires on the layer that the flow estimates them on. The
# clocks must be propagated first, or the estimate leaves their nets without
# wires.
if {$env(CHECK_SPEF) ne ""} {
  read_spef $env(CHECK_SPEF)
  puts "parasitics $env(CHECK_SPEF)"
} else {
  source $env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# Arrivals by clock
# Every register and macro is clocked on the rising edge. The skew is the
# spread of the late arrivals, so the derates do not widen it. Spare flops
# have their clock pin tied and no arrival, so a spare flop that a clock
# reaches has been taken into use by a metal-only change, and counts like
# any other register; the count of such pins is printed.
foreach clock [all_clocks] {
  set latest -1e30
  set earliest 1e30
  set latest_pin ""
  set earliest_pin ""
  set pins {}
  set spare_pins 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match "$spare_prefix*" [get_full_name $pin]]} {
      incr spare_pins
    }
    lappend pins $pin
  }
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$late < $earliest} {
      set earliest $late
      set earliest_pin [get_full_name $pin]
    }
  }
  puts [format "clock %s pins %d latest %.1f at %s earliest %.1f at %s" \
    [get_name $clock] [llength $pins] $latest $latest_pin $earliest $earliest_pin]
  puts [format "clock %s spare pins timed %d" [get_name $clock] $spare_pins]
}
report_clock_skew -setup -digits 1
