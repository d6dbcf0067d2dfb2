# Tools of the flow and their options; tools/README.rst has their versions

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis runs tools/synth.tcl, with the results folder as its word
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Layout takes OpenROAD's command line, one script per stage; the wrapper
# fails a stage whose constraints name something that is not there
PNR = tools/pnr.sh $(PNR_TOOL)

# Options of the layout tool's own, which the layout scripts read by name
export PNR_HOOKS := tools/pnr_hooks.tcl

# Simulation compiles and runs in one call
SIM = $(SIM_TOOL) sim

# Equivalence of a netlist with the RTL: tools/equiv.sh NETLIST FOLDER
EQUIV = tools/equiv.sh

# Simulation of a file list for the project's own checks, which fill in
# {files}, {top} and {plusargs}; netlists run from unknown with the kit's cell
# models and their timing blocks off
SIM_RUN = $(SIM) -f {files} --top {top} {plusargs}
GATE_SIM_RUN = $(SIM) -nospecify -f {files} --top {top} {plusargs}
