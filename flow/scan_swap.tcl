# Scan flops: each DFFHQN becomes its SDFH twin, and every clock gate takes
# scan_en as its test enable

source [file join [file dirname [info script]] load.tcl]
load_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
lassign $scan_swap plain_flop scan_flop

# Flop swap
# The twin has the same clock, data and output pins plus SE and SI, so the
# instance is made again under its own name and SI stays open until the
# chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {![regsub "^$plain_flop" [$master getName] $scan_flop twin_name]} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops to $scan_flop, [llength $kept] sequential cells without a scan twin"
foreach name $kept {
  puts "  not scanned: $name"
}

# Clock gate test enables
# Inferred gates come with SE tied low. Their tie cell goes once nothing else
# reads it.
set rewired 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr rewired
  if {$old ne "NULL"} {
    dict set ties [$old getName] $old
  }
}
foreach net [dict values $ties] {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}
puts "Scan swap: $rewired clock gates take $scan_enable_port as test enable"

global_connect
write_db $env(BUILD)/2_2_scan_swap.odb
