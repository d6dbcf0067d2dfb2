# Tools of the flow and their options; tools/README.rst has their versions

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis runs tools/synth.tcl, with the results folder as its word
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Layout takes OpenROAD's command line, one script per stage
PNR = $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# Simulation compiles and runs in one call
SIM = $(SIM_TOOL) sim

# Equivalence of a netlist with the RTL: tools/equiv.sh NETLIST FOLDER
EQUIV = tools/equiv.sh
