# Hold buffers of the saved database CHECK_DB, by the pins they serve

source [file join [file dirname [info script]] settings.tcl]
set database $env(CHECK_DB)
if {![file readable $database]} {
  puts "hold_buffers: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Cells of one input and one output named after one of the patterns
proc is_stage {master patterns} {
  set matched 0
  foreach pattern $patterns {
    if {[string match $pattern [$master getName]]} {
      set matched 1
    }
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  expr {$matched && $inputs == 1 && $outputs == 1}
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets in the combinational fan-out of the data input ports
# The walk starts at every data input port that the constraints give an input
# delay, and stops at any cell with a clock pin (registers, latches, clock
# gates and macros). The clock ports match cfg_* too and are left out.
set port_patterns {m_axi_* pix_* cfg_* frame_start}
set clock_ports {core_clk cfg_clk}
set port_nets [dict create]
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach pattern $port_patterns {
    if {[string match $pattern [$bterm getName]]} {
      lappend nets [$bterm getNet]
      break
    }
  }
}
if {[llength $nets] == 0} {
  puts "hold_buffers: no data input port of $database matches $port_patterns"
  exit 1
}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {$net eq "NULL" || [dict exists $port_nets [$net getName]]} {
    continue
  }
  dict set port_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Class of an end pin
# An input of either SRAM is sram, the SI pin of a scan flop is shift, any
# other input in the fan-out of a data input port is port, and any other input
# or an output port is other. Every other macro is left without a class, so
# that the check fails on it.
proc pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    expr {[$master getName] in [list $::bank_macro $::mesh_macro] ? "sram" : ""}
  } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match "[lindex $::scan_swap 1]*" [$master getName]]} {
    return shift
  } elseif {[dict exists $::port_nets [[$iterm getNet] getName]]} {
    return port
  } else {
    return other
  }
}

# End pins behind a buffer
# The walk goes on through every further buffer, whoever inserted it, and
# through inverters too, because a scan flop has only QN and most of its
# loads sit behind an inverter. It stops at the first other pin or at an
# output port.
proc end_pins {inst} {
  set ends {}
  set nets [list [output_net $inst]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list other [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_stage [$load getMaster] {BUF* HB* INV*}]} {
        lappend nets [output_net $load]
      } else {
        lappend ends [list [pin_class $iterm] "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $ends
}

# Buffers by class
# The hold repair names every buffer it inserts hold and a number (hold4683),
# and no other step of the flow uses that name. A buffer whose chain ends at
# pins of several classes is counted once, under the first of sram, port,
# other and shift that it reaches. The SRAMs ask for the most hold. Port
# inputs are functional paths whose hold the input delays set rather than the
# tree, so they come before the other functional paths, and the functional
# pass of the repair runs before the one that takes in the SI pins.
set classes {sram shift port other}
set precedence {sram port other shift}
set labels {sram "into the SRAMs" shift "shift links" port "port inputs" other "other functional paths"}
set masters {}
set mixed 0
set unclassified {}
foreach class $classes {
  set count($class) 0
  set pins($class) [dict create]
}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![is_stage [$inst getMaster] {BUF* HB*}]} {
    lappend unclassified "[$inst getName] ($master is not a buffer)"
    continue
  }
  set reached {}
  set ends [end_pins $inst]
  foreach end $ends {
    lassign $end class pin
    if {$class eq ""} {
      lappend unclassified "[$inst getName] (ends at $pin)"
      set reached {}
      break
    }
    dict set pins($class) $pin 1
    if {$class ni $reached} {
      lappend reached $class
    }
  }
  if {[llength $ends] == 0} {
    lappend unclassified "[$inst getName] (its chain ends at no pin)"
  }
  if {[llength $reached] == 0} {
    continue
  }
  if {[llength $reached] > 1} {
    incr mixed
  }
  foreach class $precedence {
    if {$class in $reached} {
      break
    }
  }
  incr count($class)
  dict incr by_master($class) $master
  if {$master ni $masters} {
    lappend masters $master
  }
}
set masters [lsort -dictionary $masters]
set total [tcl::mathop::+ {*}[lmap class $classes {set count($class)}]]

# Table
set lines [list "Hold buffers of $database" ""]
set header [format "%-24s %8s %9s" class buffers "end pins"]
foreach master $masters {
  append header [format " %20s" $master]
}
lappend lines $header
foreach class $classes {
  set line [format "%-24s %8d %9d" [dict get $labels $class] $count($class) [dict size $pins($class)]]
  foreach master $masters {
    set number 0
    if {[info exists by_master($class)] && [dict exists $by_master($class) $master]} {
      set number [dict get $by_master($class) $master]
    }
    append line [format " %20d" $number]
  }
  lappend lines $line
}
lappend lines [format "%-24s %8d" total $total]
lappend lines ""
lappend lines "Port inputs are hold buffers whose chain ends at a pin in the combinational fan-out of a data input port."
lappend lines "Buffers whose chain reaches more than one class: $mixed, each counted under the first of sram, port inputs, other and shift."
puts [join $lines \n]

if {[llength $unclassified] > 0} {
  puts "hold_buffers: no class for [llength $unclassified] hold buffers: [lrange $unclassified 0 9]"
  exit 1
}
if {$total == 0} {
  puts "hold_buffers: no instance of $database is named as the hold repair names its buffers"
  exit 1
}
set file [open $env(REPORT) w]
puts $file [join $lines \n]
close $file
