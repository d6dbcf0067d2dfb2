# Synthesis at the slow corner, run by gatesyn with the build folder as its word

set build [lindex $argv 0]
set reports $build/reports
file mkdir $reports
set_thread_count $env(THREADS)

# Libraries
# LVT comes first, so its units, flops and clock buffers are the base, and
# SLVT stands beside it for the paths that need it.
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}

# Cells kept out
# Scan flops come in by the swap after the floorplan, and DFFHQx4 has no scan
# twin. Clock gates are inferred with one cell only, and the thin and
# fractional cells crowd the pins.
set clock_gate ICGx4_ASAP7_75t_L
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DHL* DLL* ICG*}
unset_dont_use $clock_gate

# Design
read_rtl -top $env(TOP) -parameter CACHE_LINES=$env(CACHE_LINES) {*}$env(RTL_FILES)

# Registers
# Every register keeps its name and polarity, also where it is constant or
# equal to another from reset on, so the netlist pairs with the RTL register
# by register in the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their names for the cell counts, and logic still crosses them
set_keep_hierarchy -all -across -min_size 500

set_clock_gating -cells $clock_gate

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC_FUNC)

synthesize -effort high -stages $build/synth_stages

report_results > $reports/1_synth_results.txt
report_cell_usage > $reports/1_synth_cells.txt
report_estimate > $reports/1_synth_estimate.txt
report_checks -path_count 20 > $reports/1_synth_paths.txt
report_self_check > $reports/1_synth_self_check.txt
write_register_record $reports/1_synth_registers.tsv
write_hints $build/synth_hints
write_netlist -flat -paths $build/1_synth.v
