# Hamilton-WRP: synthesis, floorplan and placement

TOP := hamilton_wrp
BUILD ?= build/$(TOP)
THREADS ?= 8
CACHE_LINES ?= 128
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
SIGNOFF ?= signoff

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Sources and constraints
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/hamilton_wrp_func.sdc
SDC_SHIFT := constraints/hamilton_wrp_shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff
LIMITS := signoff/hamilton_wrp.limits.toml
SIGNOFF_CONFIG := signoff/hamilton_wrp.toml

# Kit views: slow corner, LVT first, SLVT beside it, macros last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram_256x128 fakeram_256x64
SLOW_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*)) \
             $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*)) \
             $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
FAST_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_FF_nldm_2*)) \
             $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_FF_nldm_2*)) \
             $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TYPICAL_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_TT_nldm_2*)) \
                $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_TT_nldm_2*)) \
                $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SPACE := $(subst ,, )

export TOP BUILD THREADS CACHE_LINES PLATFORM_DIR RTL_FILES SDC_FUNC SDC_SHIFT
export SIGNOFF_SDC_DIR LIMITS SLOW_LIBS FAST_LIBS TYPICAL_LIBS TECH_LEF CELL_LEFS MACRO_LEFS

LOGS := $(BUILD)/logs
FLOW := flow/settings.tcl flow/load.tcl $(PNR_HOOKS)

.PHONY: all synth floorplan place report signoff_bench early equiv check_floorplan ci clean picture
.PHONY: cts global_route route eco finish paths gds views views_compare signoff drc_markers
.PHONY: hold_report hold_trial

all: report

$(LOGS) $(BUILD)/reports:
	mkdir -p $@

# Synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl | $(LOGS)
	$(SYNTH) $(BUILD) 2>&1 | tee $(LOGS)/1_synth.log

# Floorplan, scan flops and power grid
floorplan: $(BUILD)/2_3_power_grid.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/pins_release_1_1.tcl $(FLOW) | $(LOGS)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(BUILD)/2_2_scan_swap.odb: $(BUILD)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW)
	$(PNR) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_2_scan_swap.log

$(BUILD)/2_3_power_grid.odb: $(BUILD)/2_2_scan_swap.odb flow/power_grid.tcl $(FLOW) $(LIMITS) | $(BUILD)/reports
	$(PNR) flow/power_grid.tcl 2>&1 | tee $(LOGS)/2_3_power_grid.log

# Ports, pins, pin order and outline against the previous release's routed
# DEF, once for each new implementation: make pins_frozen PINS_BASE=<build of
# that release's commit>/hamilton_wrp_eco
.PHONY: pins_frozen
pins_frozen:
	test -n "$(PINS_BASE)" || { echo "pins_frozen: give PINS_BASE, the build folder of the previous release's routed block"; exit 1; }
	$(SIGNOFF) run signoff/hamilton_wrp_pins.toml --only frozen -D build=$(BUILD) -D base=$(PINS_BASE) \
	  --out build/signoff/hamilton_wrp_pins

# Pins of release 1.1, written again only by hand from a build of its
# release commit: make frozen_pins PINS_DEF=<that build>/hamilton_wrp_eco/6_final.def
.PHONY: frozen_pins
frozen_pins:
	test -n "$(PINS_DEF)" || { echo "frozen_pins: give PINS_DEF, release 1.1's routed DEF"; exit 1; }
	$(PYTHON) flow/frozen_pins.py --def $(PINS_DEF) --release "1.1 (commit 787bc81)" --output flow/pins_release_1_1.tcl

# Placement, scan chains and spare cells
place: $(BUILD)/3_4_place.odb

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_3_power_grid.odb flow/global_place.tcl $(FLOW)
	$(PNR) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl $(FLOW)
	$(PNR) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_2_scan_stitch.log

$(BUILD)/3_3_spare_cells.odb: $(BUILD)/3_2_scan_stitch.odb flow/spare_cells.tcl $(FLOW) | $(BUILD)/reports
	$(PNR) flow/spare_cells.tcl 2>&1 | tee $(LOGS)/3_3_spare_cells.log

$(BUILD)/3_4_place.odb: $(BUILD)/3_3_spare_cells.odb flow/detail_place.tcl $(FLOW)
	$(PNR) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_4_place.log

# Reports and the layout picture
report: $(BUILD)/reports/3_place.rpt $(BUILD)/reports/3_place.png

$(BUILD)/reports/3_place.rpt $(BUILD)/3_place.def $(BUILD)/3_place.v &: $(BUILD)/3_4_place.odb flow/report.tcl $(FLOW) | $(BUILD)/reports
	$(PNR) flow/report.tcl 2>&1 | tee $(LOGS)/3_report.log

$(BUILD)/reports/%.png: $(BUILD)/%.def flow/picture.tcl | $(BUILD)/reports
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/$*_picture.log

picture: $(BUILD)/reports/6_final.png $(BUILD)/reports/6_final_small.png $(BUILD)/reports/6_spare_cells.png $(BUILD)/reports/6_clock_tree.png

# The routed block at 800 pixels and 64 colours, for the README
$(BUILD)/reports/6_final_small.png: $(BUILD)/reports/6_final.png
	convert $< -resize 800x -colors 64 -strip $@

# The core_clk tree highlighted, which needs the viewer's selection
$(BUILD)/reports/6_clock_tree.png: $(BUILD)/6_final.def flow/clock_picture.tcl flow/settings.tcl | $(BUILD)/reports
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash flow/clock_picture.tcl 2>&1 | tee $(LOGS)/6_clock_picture.log

# The spare cells highlighted, which needs the viewer's selection
$(BUILD)/reports/6_spare_cells.png: $(BUILD)/6_final.def flow/spare_picture.tcl flow/settings.tcl | $(BUILD)/reports
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash flow/spare_picture.tcl 2>&1 | tee $(LOGS)/6_spare_picture.log

# Hold buffers of the routed block by the pins they serve
hold_report: $(BUILD)/reports/hold_buffers.txt

$(BUILD)/reports/hold_buffers.txt: $(BUILD)/6_final.odb flow/hold_buffers.tcl flow/settings.tcl | $(BUILD)/reports
	CHECK_DB=$< REPORT=$@ $(PNR) flow/hold_buffers.tcl 2>&1 | tee $(LOGS)/hold_buffers.log

# Checks
signoff_bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# The committed cases against the reference model
.PHONY: cases
cases:
	$(PYTHON) model/make_cases.py --check --output tests/cases

# FRAME_COUNT and AXI_ERROR_COUNT at saturation, in a bench of the frame
# control alone, since the testbench cannot run 65,536 frames
COUNTERS_RTL ?= rtl/wrp_frame_control.sv rtl/wrp_synchronizer.sv
COUNTERS_BENCH := tests/counters/frame_counters_tb.sv
COUNTERS := $(BUILD)/counters

.PHONY: counters
counters: $(COUNTERS_RTL) $(COUNTERS_BENCH)
	mkdir -p $(COUNTERS)
	printf '%s\n' $(COUNTERS_RTL) $(COUNTERS_BENCH) > $(COUNTERS)/files.f
	$(subst {files},$(COUNTERS)/files.f,$(subst {top},frame_counters_tb,$(subst {plusargs},,$(SIM_RUN)))) 2>&1 | tee $(COUNTERS)/counters.log
	grep -qx 'COUNTERS PASS' $(COUNTERS)/counters.log

early: $(BUILD)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

equiv: $(BUILD)/3_place.v
	$(EQUIV) $(BUILD)/3_place.v $(BUILD)/equiv 2>&1 | tee $(LOGS)/equiv.log

check_floorplan: $(BUILD)/2_3_power_grid.odb $(BUILD)/3_4_place.odb flow/check_floorplan.tcl
	CHECK_DB=$(BUILD)/2_3_power_grid.odb $(PNR) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	CHECK_DB=$(BUILD)/3_4_place.odb $(PNR) flow/check_floorplan.tcl 2>&1 | tee -a $(LOGS)/check_floorplan.log

ci: signoff_bench cases counters own_throughput own_schedule report check_floorplan equiv early

# Clock tree and repair at both corners
# The tree is saved also before its hold repair, as the start of hold trials.
cts: $(BUILD)/4_1_cts.odb

$(BUILD)/4_1_cts.odb $(BUILD)/4_1_cts_tree.odb &: $(BUILD)/3_4_place.odb flow/cts.tcl flow/clock_tree.tcl $(FLOW)
	$(PNR) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_cts.log

# Figures of the tree against the plan, on the tree stage's own database:
# cells by branch and level, arrivals at SS and power at TT
CLOCK_REPORTS := $(foreach corner,slow fast typical,$(BUILD)/reports/4_1_clock_$(corner).txt)

.PHONY: clock_report
clock_report: $(CLOCK_REPORTS)

$(BUILD)/reports/4_1_clock_%.txt: $(BUILD)/4_1_cts.odb flow/clock_report.tcl flow/clock_tree.tcl $(FLOW)
	STAGE=4_1_cts CORNER=$* REPORT=$@ $(PNR) flow/clock_report.tcl 2>&1 | tee $(LOGS)/4_1_clock_$*.log

# Hold repair of the tree as the flow runs it and with the kit's hold buffers
HOLD_TRIALS := flow barred

hold_trial: $(BUILD)/reports/hold_trial.txt

$(BUILD)/reports/hold_trial_%.txt: $(BUILD)/4_1_cts_tree.odb flow/hold_trial.tcl $(FLOW) | $(BUILD)/reports
	HOLD_TRIAL=$* $(PNR) flow/hold_trial.tcl 2>&1 | tee $(LOGS)/hold_trial_$*.log

$(BUILD)/reports/hold_trial.txt: $(foreach trial,$(HOLD_TRIALS),$(BUILD)/reports/hold_trial_$(trial).txt)
	awk 'FNR > 1 || NR == 1' $^ | tee $@

# Routing
global_route: $(BUILD)/5_1_global_route.odb

$(BUILD)/5_1_global_route.odb: $(BUILD)/4_1_cts.odb flow/global_route.tcl $(FLOW)
	$(PNR) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_global_route.log

route: $(BUILD)/5_2_route.odb

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_global_route.odb flow/detail_route.tcl $(FLOW)
	$(PNR) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# Repair on extracted parasitics, placed and routed incrementally
# A change's make (ECO_BASE set, naming the base build) leaves this
# rule out and runs the change in its place, from a rule in eco/eco.mk.
eco: $(BUILD)/5_3_eco.odb

ifndef ECO_BASE
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb flow/eco.tcl $(FLOW) | $(LOGS)
	$(PNR) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log
endif

# Final checks, DEF, netlist, parasitics and a report at each corner
finish: $(BUILD)/6_final.def $(foreach corner,slow fast typical,$(BUILD)/reports/6_corner_$(corner).rpt)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/5_3_eco.odb flow/finish.tcl $(FLOW)
	$(PNR) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log

$(BUILD)/reports/6_corner_%.rpt: $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/corner_report.tcl $(FLOW)
	CORNER=$* $(PNR) flow/corner_report.tcl 2>&1 | tee $(LOGS)/6_corner_$*.log

# Worst paths by mode and corner, with the groups of the timing budgets
PATH_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/reports/6_paths_$(mode)_$(corner).json))

paths: $(BUILD)/reports/6_paths.txt

$(BUILD)/reports/6_paths_%.json: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_FUNC) $(SDC_SHIFT) flow/timing_paths.tcl $(FLOW)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SDC=$(if $(filter func_%,$*),$(SDC_FUNC),$(SDC_SHIFT)) $(PNR) flow/timing_paths.tcl 2>&1 | tee $(LOGS)/6_paths_$*.log

$(BUILD)/reports/6_paths.txt: $(PATH_REPORTS) flow/path_table.py
	$(PYTHON) flow/path_table.py $(PATH_REPORTS) | tee $@

# GDS: the routed DEF with the kit's cell layouts; the macros have none
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --black-boxes '^($(subst $(SPACE),|,$(MACROS)))$$' --out $@ 2>&1 | tee $(LOGS)/6_gds.log

# Views for the level above, the timing views one corner a session
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow fast

VIEW_WINDOWS := load idle
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach window,$(VIEW_WINDOWS),$(VIEWS)/$(TOP)_activity_$(window).vcd.gz $(VIEWS)/$(TOP)_power_$(window).rpt)
RUN ?= unnamed
COMMIT = $(shell git rev-parse --short HEAD)$(shell git status --porcelain --untracked-files=no | grep -q . && echo -modified)

views: $(VIEWS)/MANIFEST.txt

# The manifest is written on every call, since it names the commit and run
.PHONY: $(VIEWS)/MANIFEST.txt
$(VIEWS)/MANIFEST.txt: $(VIEW_FILES) flow/views_manifest.py
	$(PYTHON) flow/views_manifest.py --views $(VIEWS) --top $(TOP) --commit $(COMMIT) --run $(RUN) --output $@

$(VIEWS):
	mkdir -p $@

$(VIEWS)/$(TOP).gds: $(BUILD)/6_final.gds | $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v &: $(BUILD)/6_final.odb flow/views.tcl $(FLOW) | $(VIEWS)
	$(PNR) flow/views.tcl 2>&1 | tee $(LOGS)/7_views.log

$(VIEWS)/$(TOP)_func.sdc: $(SDC_FUNC) $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views_sdc.tcl $(FLOW) | $(VIEWS)
	MODE=func SDC=$(SDC_FUNC) $(PNR) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/7_views_func.log

$(VIEWS)/$(TOP)_shift.sdc: $(SDC_SHIFT) $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views_sdc.tcl $(FLOW) | $(VIEWS)
	MODE=shift SDC=$(SDC_SHIFT) $(PNR) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/7_views_shift.log

$(VIEWS)/$(TOP)_func_undriven.sdc: $(SDC_FUNC) | $(VIEWS)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(BUILD)/6_final.odb $(VIEWS)/$(TOP)_func_undriven.sdc flow/views_timing.tcl $(FLOW)
	CORNER=$* $(PNR) flow/views_timing.tcl 2>&1 | tee $(LOGS)/7_views_$*.log

# Sign-off from a clean build
# Release 1.8's routed block is built again from its commit, the register
# port change runs on it (eco/eco.mk), and every result of this build follows.
# Then the sign-off command and the project's own checks run; each project
# check is a make target added to PROJECT_CHECKS.
PROJECT_CHECKS ?=
SIGNOFF_RELEASE ?=
SIGNOFF_RECORD ?=
SIGNOFF_OUT ?= build/signoff/$(TOP)
SIGNOFF_ARGS ?= -D build=$(BUILD) -D base=$(CHANGE_BASE_BUILD) --out $(SIGNOFF_OUT) \
  $(if $(SIGNOFF_RELEASE),--release) $(if $(SIGNOFF_RECORD),--record)
CHANGE_MAKE = $(MAKE) BUILD=$(BUILD) ECO_BASE=$(CHANGE_BASE_BUILD)

signoff:
	rm -rf $(BUILD) $(CHANGE_BASE)
	$(MAKE) change_base
	$(CHANGE_MAKE) finish paths gds picture
	$(CHANGE_MAKE) views views_compare
	status=0; \
	$(SIGNOFF) run $(CHANGE_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(CHANGE_MAKE) drc_markers || status=1; \
	for check in $(PROJECT_CHECKS); do $(CHANGE_MAKE) $$check || status=1; done; \
	exit $$status

# Stock DRC markers of the sign-off run by rule, for the integration notes
drc_markers: $(BUILD)/reports/drc_markers.txt

$(BUILD)/reports/drc_markers.txt: $(SIGNOFF_OUT)/drc/violations.txt $(BUILD)/6_final.def flow/drc_markers.py | $(BUILD)/reports
	$(PYTHON) flow/drc_markers.py --markers $< --def $(BUILD)/6_final.def | tee $@

clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Own sign-off checks
# Targets of the specification that the sign-off command does not measure,
# one target each; own_checks runs them all. They judge the routed layout
# once it exists, else the placed one.

.PHONY: own_checks own_utilization own_slvt_share own_clock_insertion own_clock_placements own_clock_placements_fault own_idle_power own_scan_shift own_reset_xcheck
.PHONY: own_spare_cells own_spare_cells_fault own_spare_reach own_spare_reach_fault own_spare_used_fault
.PHONY: own_hold_buffers own_hold_buffers_fault own_hold_buffers_total_fault own_clock_cost own_clock_cost_fault
.PHONY: own_clock_skew own_clock_skew_fault own_clock_reference own_clock_reference_fault

OWN := $(BUILD)/own
OWN_CHECKS := utilization slvt_share clock_insertion clock_cost clock_skew clock_reference clock_placements idle_power macro_clocking macro_power hold_buffers throughput schedule scan_shift reset_xcheck spare_cells spare_reach
PROJECT_CHECKS += own_checks
PYTHON ?= python3
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit

CHECK_STAGE ?= $(if $(wildcard $(BUILD)/6_final.v),6_final,3_place)

# Stages up to the repair stage: this build's, or after a change on an
# earlier release's routed block, that block's
LAYOUT_STAGES := $(or $(ECO_BASE),$(BUILD))
TREE_REPORTS := $(foreach corner,slow fast typical,$(LAYOUT_STAGES)/reports/4_1_clock_$(corner).txt)
CHECK_NETLIST ?= $(BUILD)/$(CHECK_STAGE).v
CHECK_DEF ?= $(BUILD)/$(CHECK_STAGE).def
CHECK_SPEF ?= $(wildcard $(BUILD)/$(CHECK_STAGE).spef)

# The layout settings hold the spare cells' name prefix, and the Python checks
# take it from there
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix \([A-Za-z0-9_]*\)$$/\1/p' flow/settings.tcl)
ifeq ($(SPARE_PREFIX),)
$(error no spare_prefix in flow/settings.tcl)
endif

own_checks:
	$(PYTHON) signoff/checks/run_checks.py --make '$(MAKE) --no-print-directory' --logs $(OWN)/logs $(OWN_CHECKS)

# Utilization at the start of placement, and at every later stage built
UTILIZATION_START ?= $(LAYOUT_STAGES)/2_3_power_grid.odb
UTILIZATION_STAGES ?= $(LAYOUT_STAGES)/3_4_place.odb \
  $(wildcard $(LAYOUT_STAGES)/4_1_cts.odb $(LAYOUT_STAGES)/5_2_route.odb $(BUILD)/6_final.odb)

own_utilization: $(UTILIZATION_START) $(firstword $(UTILIZATION_STAGES))
	$(PYTHON) signoff/checks/utilization.py --start $(UTILIZATION_START) --stages $(UTILIZATION_STAGES) \
	  --target-pct 50 --tolerance-pct 2 --tool '$(PNR)' --work $(OWN)/utilization

# SLVT share of the standard cells
own_slvt_share: $(CHECK_NETLIST)
	$(PYTHON) signoff/checks/slvt_share.py $(CHECK_NETLIST) --limit-pct 35

# Clock insertion delay at SS, on the routed layout with its parasitics
CLOCK_DEF ?= $(BUILD)/6_final.def
CLOCK_SPEF ?= $(BUILD)/6_final.spef

# Release 1.4 holds the latest arrival to 300 ps, under the specification's
# limit of 350 ps.
own_clock_insertion:
	$(PYTHON) signoff/checks/clock_insertion.py --def $(CLOCK_DEF) --spef '$(CLOCK_SPEF)' \
	  --limit-ps 350 --target-ps 300 --tool '$(OPENROAD_RUN)' --work $(OWN)/clock

# The clock tree script on earlier placements
# Each placement is built from its release's commit with that commit's own
# scripts, in a folder of its own; this release's tree stage then runs on a
# copy. The structural core_clk buffer counts of all of them and this
# build's, delay cells left out, must lie within 10% of each other, highest
# against lowest. Each tree's setup skew must be at most 35 ps, its delay
# cells at most a tenth over their prediction (and at least one over), and
# its estimate of both clocks' power at most the goal of 6.5 mW times the
# ratio of this build's estimate to its sign-off figure. The ratio is read
# from the sign-off run of the same build, so the check runs after it. 1.6's
# placement stands for 1.5's, which holds the same RTL synthesized for
# 1000 ps.
CLOCK_TRIAL_RELEASES ?= 1.0:787bc81 1.2:dec4f3d 1.6:19f5b0f
CLOCK_TRIAL := $(BUILD)/clock_trial
release_commit = $(lastword $(subst :, ,$(1)))
CLOCK_TRIAL_COMMITS := $(foreach release,$(CLOCK_TRIAL_RELEASES),$(call release_commit,$(release)))
CLOCK_TRIAL_REPORTS := $(foreach commit,$(CLOCK_TRIAL_COMMITS),$(foreach corner,slow typical,$(CLOCK_TRIAL)/$(commit)/tree/reports/4_1_clock_$(corner).txt))
CLOCK_TRIAL_LIMIT_PCT ?= 10
CLOCK_TRIAL_SKEW_LIMIT_PS ?= 35
CLOCK_POWER_GOAL_MW ?= 6.5
CLOCK_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
CLOCK_STAGE := flow/cts.tcl flow/clock_tree.tcl

# Releases before 1.2 had no spare stage, and their last placed database is
# 3_3_place.odb
$(CLOCK_TRIAL)/%/placed.odb:
	rm -rf $(CLOCK_TRIAL)/$*/source $(CLOCK_TRIAL)/$*/placed
	mkdir -p $(CLOCK_TRIAL)/$*/source
	git archive $* | tar -x -C $(CLOCK_TRIAL)/$*/source
	env -u MAKEFLAGS -u MFLAGS -u RTL_FILES -u SDC_FUNC -u SDC_SHIFT -u LIMITS -u PNR_HOOKS -u TOP \
	  $(MAKE) -C $(CLOCK_TRIAL)/$*/source place BUILD=$(abspath $(CLOCK_TRIAL)/$*/placed) THREADS=$(THREADS) \
	  > $(CLOCK_TRIAL)/$*/place.log 2>&1
	if [ -f $(CLOCK_TRIAL)/$*/placed/3_4_place.odb ]; then cp $(CLOCK_TRIAL)/$*/placed/3_4_place.odb $@; \
	  else cp $(CLOCK_TRIAL)/$*/placed/3_3_place.odb $@; fi

$(CLOCK_TRIAL)/%/tree/4_1_cts.odb: $(CLOCK_TRIAL)/%/placed.odb $(CLOCK_STAGE) $(FLOW)
	rm -rf $(CLOCK_TRIAL)/$*/tree
	mkdir -p $(CLOCK_TRIAL)/$*/tree/reports $(CLOCK_TRIAL)/$*/tree/logs
	cp $< $(CLOCK_TRIAL)/$*/tree/3_4_place.odb
	BUILD=$(CLOCK_TRIAL)/$*/tree $(PNR) flow/cts.tcl > $(CLOCK_TRIAL)/$*/tree/logs/4_1_cts.log 2>&1

$(CLOCK_TRIAL)/%/tree/reports/4_1_clock_slow.txt: $(CLOCK_TRIAL)/%/tree/4_1_cts.odb flow/clock_report.tcl flow/clock_tree.tcl $(FLOW)
	BUILD=$(CLOCK_TRIAL)/$*/tree STAGE=4_1_cts CORNER=slow REPORT=$@ $(PNR) flow/clock_report.tcl \
	  > $(CLOCK_TRIAL)/$*/tree/logs/4_1_clock_slow.log 2>&1

$(CLOCK_TRIAL)/%/tree/reports/4_1_clock_typical.txt: $(CLOCK_TRIAL)/%/tree/4_1_cts.odb flow/clock_report.tcl flow/clock_tree.tcl $(FLOW)
	BUILD=$(CLOCK_TRIAL)/$*/tree STAGE=4_1_cts CORNER=typical REPORT=$@ $(PNR) flow/clock_report.tcl \
	  > $(CLOCK_TRIAL)/$*/tree/logs/4_1_clock_typical.log 2>&1

.PRECIOUS: $(CLOCK_TRIAL)/%/placed.odb $(CLOCK_TRIAL)/%/tree/4_1_cts.odb

# Delay cells that the tree stage is predicted to add, by placement: this
# build's under build, the others' under their release. The balance adds none
# since run r38, so the count only guards against a cell named as one.
CLOCK_DELAY_PREDICTION ?= build:0 1.0:0 1.2:0 1.6:0
delay_prediction = $(lastword $(subst :, ,$(filter $(1):%,$(CLOCK_DELAY_PREDICTION))))
release_label = $(firstword $(subst :, ,$(1))) ($(call release_commit,$(1)))

clock_placements = $(PYTHON) signoff/checks/clock_placements.py --tree "this build" $(LAYOUT_STAGES)/reports \
  --predicted-delay-cells "this build" '$(call delay_prediction,build)' \
  $(foreach release,$(CLOCK_TRIAL_RELEASES),--tree "$(call release_label,$(release))" \
    $(CLOCK_TRIAL)/$(call release_commit,$(release))/tree/reports \
    --predicted-delay-cells "$(call release_label,$(release))" '$(call delay_prediction,$(firstword $(subst :, ,$(release))))') \
  --limit-pct $(CLOCK_TRIAL_LIMIT_PCT) --skew-limit-ps $(CLOCK_TRIAL_SKEW_LIMIT_PS) --goal-mw $(CLOCK_POWER_GOAL_MW) \
  --signoff-report $(1)

own_clock_placements: $(TREE_REPORTS) $(CLOCK_TRIAL_REPORTS)
	$(call clock_placements,$(CLOCK_SIGNOFF_REPORT))

# A sign-off report whose clock power reads 30% higher lowers the bar under
# every tree, so the check must fail on it
own_clock_placements_fault: $(TREE_REPORTS) $(CLOCK_TRIAL_REPORTS)
	mkdir -p $(OWN)
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["clock_power_mw"] *= 1.3; json.dump(report, open(sys.argv[2], "w"))' \
	  $(CLOCK_SIGNOFF_REPORT) $(OWN)/clock_placements_fault.json
	$(call clock_placements,$(OWN)/clock_placements_fault.json) > $(OWN)/clock_placements_fault.log || true
	cat $(OWN)/clock_placements_fault.log
	grep -q '^clock_placements: FAIL .*power over [0-9.]* mW on [1-9]' $(OWN)/clock_placements_fault.log

# Idle and full-load power of the standard cells, typical corner
# The netlist runs the workload case for a steady window and, in a second run,
# sits enabled with no frame started. Each run dumps only its window. Release
# 1.7 also caps full load: the standard cells at 21.6 mW (1.6's 21.21 mW and
# 2% for the spread between runs) and the block with the macros' Liberty power
# at 40.0 mW.
FULL_LOAD_CELLS_MW := 21.6
FULL_LOAD_BLOCK_MW := 40.0
CELL_MODELS := $(OWN)/cells.v
MACRO_MODELS := $(foreach macro,$(MACROS),sim/$(macro).sv)
POWER := $(OWN)/power/$(CHECK_STAGE)
POWER_BENCH := tests/power/power_tb.sv
# The bench runs core_clk at design.json's period, and the check fails unless
# that is the grade's
GRADE_PERIOD_PS := 833
CORE_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "core_clk"))')

$(CELL_MODELS): signoff/checks/cell_models.py
	$(PYTHON) $< --kit $(PLATFORM_DIR)/verilog/stdcell --suffix _ASAP7_75t_L --suffix _ASAP7_75t_SL --output $@

$(POWER)_idle.vcd $(POWER)_load.vcd: $(POWER)_%.vcd: $(CHECK_NETLIST) $(POWER_BENCH) $(CELL_MODELS) $(MACRO_MODELS) signoff/checks/idle_power.py
	$(PYTHON) signoff/checks/idle_power.py simulate --window $* --netlist $(CHECK_NETLIST) --bench $(POWER_BENCH) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --simulator '$(GATE_SIM_RUN)' --vcd $@ --period-ps $(GRADE_PERIOD_PS) \
	  --plusargs +idle_cycles=2000 +load_offset=8000 +load_cycles=2000 +core_period_ns=$(CORE_PERIOD_NS)

own_idle_power: $(POWER)_idle.vcd $(POWER)_load.vcd $(CHECK_DEF)
	$(PYTHON) signoff/checks/idle_power.py judge --def $(CHECK_DEF) --spef '$(CHECK_SPEF)' --netlist $(CHECK_NETLIST) \
	  --idle-vcd $(POWER)_idle.vcd --load-vcd $(POWER)_load.vcd --limit-pct 15 \
	  --cells-max-mw $(FULL_LOAD_CELLS_MW) --block-max-mw $(FULL_LOAD_BLOCK_MW) --tool '$(OPENROAD_RUN)' --work $(OWN)/power

# The idle window at 1.0 GHz, to see the check fail on a period other than
# the grade's
own_idle_power_fault: $(CHECK_NETLIST) $(POWER_BENCH) $(CELL_MODELS) $(MACRO_MODELS)
	mkdir -p $(OWN)/power_fault
	$(PYTHON) signoff/checks/idle_power.py simulate --window idle --netlist $(CHECK_NETLIST) --bench $(POWER_BENCH) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --simulator '$(GATE_SIM_RUN)' --vcd $(OWN)/power_fault/idle.vcd \
	  --period-ps $(GRADE_PERIOD_PS) --plusargs +idle_cycles=2000 +core_period_ns=1.0 > $(OWN)/power_fault/idle.log || true
	cat $(OWN)/power_fault/idle.log
	grep -q '^idle_power: FAIL idle simulation ran core_clk at 1000.0 ps' $(OWN)/power_fault/idle.log

# Clocking of the SRAM macros
# Each macro's clock gate is enabled by its ce_in, so a macro must see an edge
# in exactly the cycles in which it reads or writes. The netlist runs the
# workload frame from its start for 5,000 cycles. The window holds the mesh
# rows of the frame start (written from cycle 122) and of the first band start
# (from cycle 4,492), and the first fills and reads of every cache bank. The
# fault target enables one bank's gate by we_in, so that its reads get no
# edge, and passes only if the check then fails on them.
.PHONY: own_macro_clocking own_macro_clocking_fault

MACRO_CLOCKING_CYCLES ?= 5000
MACRO_CLOCKING_BENCH := tests/power/power_tb.sv tests/power/macro_clock_tb.sv
MACRO_CLOCKING_FAULT ?= u_cache.g_bank[3].u_bank.u_sram.u_macro
MACRO_CLOCKING_CHECK = $(PYTHON) signoff/checks/macro_clocking.py --netlist $(CHECK_NETLIST) \
  --bench $(MACRO_CLOCKING_BENCH) --models $(CELL_MODELS) $(MACRO_MODELS) --simulator '$(GATE_SIM_RUN)' \
  --cycles $(MACRO_CLOCKING_CYCLES) --period-ps $(GRADE_PERIOD_PS) --plusargs +core_period_ns=$(CORE_PERIOD_NS)

own_macro_clocking: $(CHECK_NETLIST) $(MACRO_CLOCKING_BENCH) $(CELL_MODELS) $(MACRO_MODELS)
	$(MACRO_CLOCKING_CHECK) --work $(OWN)/macro_clocking

own_macro_clocking_fault: $(CHECK_NETLIST) $(MACRO_CLOCKING_BENCH) $(CELL_MODELS) $(MACRO_MODELS)
	mkdir -p $(OWN)
	$(MACRO_CLOCKING_CHECK) --miss-reads '$(MACRO_CLOCKING_FAULT)' --work $(OWN)/macro_clocking_fault \
	  > $(OWN)/macro_clocking_fault.log || true
	cat $(OWN)/macro_clocking_fault.log
	grep -F 'macro_clocking: fault: $(MACRO_CLOCKING_FAULT): ' $(OWN)/macro_clocking_fault.log | grep -q ' accesses without an edge$$'
	grep -q '^macro_clocking: FAIL ' $(OWN)/macro_clocking_fault.log

# What the clock takes from register paths near failing
# The specification's timing budget at 833 ps allows the clock 45 ps of a
# register path, counted on every path that ends within 60 ps of failing at
# SS. The balanced tree must meet the ECO stage's aim of 40 ps before that
# stage, which then has no clock-share repair to make. The report and log are
# written with the ECO stage's database.
CLOCK_COST_LIMIT_PS := 40
CLOCK_COST_REPORT := $(LAYOUT_STAGES)/reports/5_3_eco.rpt
CLOCK_COST_LOG := $(LAYOUT_STAGES)/logs/5_3_eco.log
CLOCK_COST_FAULT := $(OWN)/clock_cost_fault
clock_cost = $(PYTHON) signoff/checks/clock_cost.py --report $(1) --log $(2) --limit-ps $(CLOCK_COST_LIMIT_PS)

own_clock_cost: $(BUILD)/5_3_eco.odb
	$(call clock_cost,$(CLOCK_COST_REPORT),$(CLOCK_COST_LOG))

# 1.7's routed build read 52.0 ps before the ECO stage, which repaired it in
# seven steps. The fault target writes that figure and one such step into
# copies of this build's report and log.
own_clock_cost_fault: $(BUILD)/5_3_eco.odb
	rm -rf $(CLOCK_COST_FAULT)
	mkdir -p $(CLOCK_COST_FAULT)
	sed -E 's/worst: (none|[0-9.]+ ps) before,/worst: 52.0 ps before,/' $(CLOCK_COST_REPORT) > $(CLOCK_COST_FAULT)/5_3_eco.rpt
	grep -q 'worst: 52.0 ps before,' $(CLOCK_COST_FAULT)/5_3_eco.rpt
	cp $(CLOCK_COST_LOG) $(CLOCK_COST_FAULT)/5_3_eco.log
	echo 'eco: the clock takes 52.0 ps from A/CLK to B/D; C (BUFx8_ASAP7_75t_SL, 30.0 ps) made BUFx12_ASAP7_75t_SL' \
	  >> $(CLOCK_COST_FAULT)/5_3_eco.log
	$(call clock_cost,$(CLOCK_COST_FAULT)/5_3_eco.rpt,$(CLOCK_COST_FAULT)/5_3_eco.log) > $(CLOCK_COST_FAULT)/check.log || true
	cat $(CLOCK_COST_FAULT)/check.log
	grep -q '^clock_cost: FAIL the clock takes 52.0 ps .*; [1-9][0-9]* clock-share repair step' $(CLOCK_COST_FAULT)/check.log

# Pairwise setup skew of the core_clk registers
# The routed block before the ECO stage must hold it to 40 ps and the tree
# stage to 35 ps. The hold skew at FF, the late spread and the routed block's
# own clock reports, where they exist, are printed beside them.
CLOCK_SKEW_ROUTED_LIMIT_PS := 40
CLOCK_SKEW_TREE_LIMIT_PS := 35
clock_skew = $(PYTHON) signoff/checks/clock_skew.py --eco-report $(LAYOUT_STAGES)/reports/5_3_eco.rpt \
  --tree-slow $(LAYOUT_STAGES)/reports/4_1_clock_slow.txt --tree-fast $(LAYOUT_STAGES)/reports/4_1_clock_fast.txt \
  --routed-slow $(BUILD)/reports/6_clock_slow.txt --routed-fast $(BUILD)/reports/6_clock_fast.txt \
  --routed-limit-ps $(1) --tree-limit-ps $(CLOCK_SKEW_TREE_LIMIT_PS)

own_clock_skew: $(BUILD)/5_3_eco.odb $(TREE_REPORTS)
	$(call clock_skew,$(CLOCK_SKEW_ROUTED_LIMIT_PS))

# A limit of 1 ps lies far under the skew of any tree, so the check must fail
# on it
own_clock_skew_fault: $(BUILD)/5_3_eco.odb $(TREE_REPORTS)
	mkdir -p $(OWN)
	$(call clock_skew,1.0) > $(OWN)/clock_skew_fault.log || true
	cat $(OWN)/clock_skew_fault.log
	grep -q '^clock_skew: FAIL routed before the ECO stage [-0-9.]* ps (limit 1.0 ps)' $(OWN)/clock_skew_fault.log

# Figures of the routed block's tree, on its extracted parasitics
ROUTED_CLOCK_REPORTS := $(foreach corner,slow fast,$(BUILD)/reports/6_clock_$(corner).txt)

$(BUILD)/reports/6_clock_%.txt: $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/clock_report.tcl flow/clock_tree.tcl $(FLOW)
	STAGE=6_final SPEF=$(BUILD)/6_final.spef CORNER=$* REPORT=$@ $(PNR) flow/clock_report.tcl 2>&1 | tee $(LOGS)/6_clock_$*.log

# Clock arrivals of the routed block against release 1.7's
# The mean arrival over all core_clk registers must stay within 5 ps of
# 1.7's at SS and at FF, so that the port budgets keep their reference. Each
# macro must lead its input registers at FF by no less than on 1.7, for hold
# into it, and at SS by at least 10 ps. 1.7's figures are those of the routed
# clock reports on a build of 1.7 (run r35). The sign-off's clock check holds
# the port registers to 5% of the period from the mean. The fault target
# raises every lead of the list by 100 ps.
CLOCK_REFERENCE_SLOW_PS := 240.6
CLOCK_REFERENCE_FAST_PS := 151.6
CLOCK_REFERENCE_TOLERANCE_PS := 5
CLOCK_MACRO_MIN_LEAD_PS := 10
CLOCK_MACRO_LEADS_FAST := u_cache.g_bank[0].u_bank.u_sram.u_macro:6.8 u_cache.g_bank[1].u_bank.u_sram.u_macro:12.8 \
  u_cache.g_bank[2].u_bank.u_sram.u_macro:12.0 u_cache.g_bank[3].u_bank.u_sram.u_macro:14.4 \
  u_cache.g_bank[4].u_bank.u_sram.u_macro:28.9 u_cache.g_bank[5].u_bank.u_sram.u_macro:11.6 \
  u_cache.g_bank[6].u_bank.u_sram.u_macro:27.4 u_cache.g_bank[7].u_bank.u_sram.u_macro:15.6 \
  u_front.u_mesh_store_l.u_sram.u_macro:11.8 u_front.u_mesh_store_r.u_sram.u_macro:14.4
clock_reference = $(PYTHON) signoff/checks/clock_reference.py --slow $(BUILD)/reports/6_clock_slow.txt \
  --fast $(BUILD)/reports/6_clock_fast.txt --slow-mean-ps $(CLOCK_REFERENCE_SLOW_PS) \
  --fast-mean-ps $(CLOCK_REFERENCE_FAST_PS) --tolerance-ps $(CLOCK_REFERENCE_TOLERANCE_PS) \
  --min-lead-ps $(CLOCK_MACRO_MIN_LEAD_PS) --fast-leads "$(1)"

own_clock_reference: $(ROUTED_CLOCK_REPORTS)
	$(call clock_reference,$(CLOCK_MACRO_LEADS_FAST))

own_clock_reference_fault: $(ROUTED_CLOCK_REPORTS)
	mkdir -p $(OWN)
	printf '%s\n' $(foreach pair,$(CLOCK_MACRO_LEADS_FAST),'$(pair)') | awk -F: '{ printf "%s:%.1f\n", $$1, $$2 + 100 }' \
	  > $(OWN)/clock_reference_fault_leads.txt
	$(call clock_reference,$$(cat $(OWN)/clock_reference_fault_leads.txt)) > $(OWN)/clock_reference_fault.log || true
	cat $(OWN)/clock_reference_fault.log
	grep -q '^clock_reference: FAIL .* [1-9][0-9]* of [0-9]* macros short of their lead' $(OWN)/clock_reference_fault.log

# Hold buffers by class and in total
# Each class is capped at 1.7's count and the total at 1,700, under 1.7's
# 1,996. Port inputs are the buffers whose chain ends in the combinational
# fan-out of a data input port, counted out of the other functional paths.
# The fault targets set the SRAMs' cap and the total under the counts.
HOLD_TOTAL_MAX := 1700
HOLD_SRAM_MAX := 807
HOLD_SHIFT_MAX := 155
# 1.7's count
HOLD_PORT_MAX := 321
# 1.7's 1,034 other functional paths less its port inputs
HOLD_OTHER_MAX := 713
HOLD_CHECK = $(PYTHON) signoff/checks/hold_buffers.py --report $(BUILD)/reports/hold_buffers.txt \
  --shift-max $(HOLD_SHIFT_MAX) --port-max $(HOLD_PORT_MAX) --other-max $(HOLD_OTHER_MAX)

own_hold_buffers: $(BUILD)/reports/hold_buffers.txt
	$(HOLD_CHECK) --sram-max $(HOLD_SRAM_MAX) --total-max $(HOLD_TOTAL_MAX)

own_hold_buffers_fault: $(BUILD)/reports/hold_buffers.txt
	mkdir -p $(OWN)
	$(HOLD_CHECK) --sram-max 0 --total-max $(HOLD_TOTAL_MAX) > $(OWN)/hold_buffers_fault.log || true
	cat $(OWN)/hold_buffers_fault.log
	grep -q '^hold_buffers: FAIL .*into the SRAMs at most 0' $(OWN)/hold_buffers_fault.log

own_hold_buffers_total_fault: $(BUILD)/reports/hold_buffers.txt
	mkdir -p $(OWN)
	$(HOLD_CHECK) --sram-max $(HOLD_SRAM_MAX) --total-max 1000 > $(OWN)/hold_buffers_total_fault.log || true
	cat $(OWN)/hold_buffers_total_fault.log
	grep -q '^hold_buffers: FAIL .*total at most 1000; over: .*total' $(OWN)/hold_buffers_total_fault.log

# Scan shift through every chain of the layout netlist, in the order of the
# stitch stage or of the change that took flops off a chain
SCAN_STITCHED ?= $(LAYOUT_STAGES)/3_2_scan_stitch.odb
SCAN_CHAINS ?= $(if $(ECO_BASE),$(BUILD)/reports/5_3_scan_chains.txt,$(BUILD)/reports/3_2_scan_chains.txt)

own_scan_shift: $(CHECK_NETLIST) $(SCAN_STITCHED) $(CELL_MODELS) tests/scan/scan_tb.sv
	$(PYTHON) signoff/checks/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --bench tests/scan/scan_tb.sv \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --simulator '$(GATE_SIM_RUN)' --spare-prefix $(SPARE_PREFIX) --work $(OWN)/scan

# Four-state reset check of the RTL
RESET_RTL ?= $(RTL_FILES)

own_reset_xcheck: $(RESET_RTL) tests/reset/reset_tb.sv
	$(PYTHON) signoff/checks/reset_xcheck.py --rtl $(RESET_RTL) --models $(wildcard sim/*.sv) \
	  --bench tests/reset/reset_tb.sv --simulator '$(SIM_RUN)' --work $(OWN)/reset

# Workload throughput at the NoC bridge's read latency in time: 100 ns is 120
# cycles at the grade's 833 ps, where the testbench's memory answers in 100.
# The fault target gives the memory 400 cycles and passes only if the check
# then fails.
THROUGHPUT_LATENCY := 120
THROUGHPUT_MIN := 841
BENCH_FILES := tb/axi_read_memory.sv tb/pixel_sink.sv tb/hamilton_wrp_tb.sv tests/throughput/read_latency.sv
THROUGHPUT_CHECK = $(PYTHON) signoff/checks/throughput.py --rtl $(RTL_FILES) --models $(wildcard sim/*.sv) \
  --bench $(BENCH_FILES) --period-ns $(CORE_PERIOD_NS) --min $(THROUGHPUT_MIN) --simulator '$(SIM_RUN)'

own_throughput: $(RTL_FILES) $(BENCH_FILES)
	$(THROUGHPUT_CHECK) --latency $(THROUGHPUT_LATENCY) --work $(OWN)/throughput

own_throughput_fault: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(OWN)
	$(THROUGHPUT_CHECK) --latency 400 --work $(OWN)/throughput_fault > $(OWN)/throughput_fault.log || true
	cat $(OWN)/throughput_fault.log
	grep -q '^throughput: FAIL ' $(OWN)/throughput_fault.log

# Cycle schedule against a reference release
# Every bench run simulates both this RTL and the reference commit's at the
# grade's period, with a monitor bound into the block. A run that fails, or
# differs in core_clk cycles or in any pixel or read address transfer, fails
# the check. The fault target sends the first mesh read address after each
# core reset one cycle late, in a copy of this RTL, and passes only if the
# check then fails on the workload run's transfers.
# The reference RTL takes this RTL's register port rule for a frame start at
# the first cfg_clk edge of a core reset, since the bench's resets run holds
# the block to it, so that the check still compares the core's schedule.
.PHONY: own_schedule own_schedule_fault

SCHEDULE_BASE ?= 19f5b0f
SCHEDULE_BASE_PATCH := tests/schedule/register_port_frame_start.patch
SCHEDULE_JOBS ?= 4
SCHEDULE_MONITOR := tests/schedule/transfers.sv
SCHEDULE_FAULT := tests/faults/schedule_mesh_address_late.patch
SCHEDULE_CHECK = $(PYTHON) signoff/checks/schedule.py --design design.json --base $(SCHEDULE_BASE) \
  --reference-patch $(SCHEDULE_BASE_PATCH) \
  --monitor $(SCHEDULE_MONITOR) --period-ns $(CORE_PERIOD_NS) --simulator '$(SIM_RUN)' --jobs $(SCHEDULE_JOBS)
SCHEDULE_FAULT_RTL := $(OWN)/schedule_fault/rtl

own_schedule: $(RTL_FILES) $(SCHEDULE_MONITOR) $(SCHEDULE_BASE_PATCH)
	$(SCHEDULE_CHECK) --rtl $(RTL_FILES) --models $(wildcard sim/*.sv) --work $(OWN)/schedule

own_schedule_fault: $(RTL_FILES) $(SCHEDULE_MONITOR) $(SCHEDULE_BASE_PATCH) $(SCHEDULE_FAULT)
	rm -rf $(OWN)/schedule_fault
	mkdir -p $(SCHEDULE_FAULT_RTL)
	cp $(RTL_FILES) $(SCHEDULE_FAULT_RTL)/
	patch -s -p1 -d $(OWN)/schedule_fault < $(SCHEDULE_FAULT)
	$(SCHEDULE_CHECK) --rtl $(addprefix $(SCHEDULE_FAULT_RTL)/,$(notdir $(RTL_FILES))) --models $(wildcard sim/*.sv) \
	  --work $(OWN)/schedule_fault/check > $(OWN)/schedule_fault.log || true
	cat $(OWN)/schedule_fault.log
	grep -q '^schedule: FAIL .* runs differ from .*, first [0-9]*_test_workload: .*transfers differ at line' $(OWN)/schedule_fault.log

# Spare cell groups: full, tied low, and within reach of every cell of the
# function. The fault target removes one group and passes only if the check
# then fails on it.
# After a metal-only change, SPARE_BASE_DEF names the routed DEF before it
# and SPARE_USED the change's list of the spares it used. Groups, ties and
# reach are then judged on the base, since the change moves no cell, and the
# spares used are read from the changed DEF and held against the list.
SPARE_REPORT ?= $(LAYOUT_STAGES)/reports/3_3_spare_cells.txt
SPARE_SYNTH ?= $(LAYOUT_STAGES)/1_synth.v
SPARE_BASE_DEF ?=
SPARE_USED ?=
SPARE_FAULT_GROUP ?= spare_g05
spare_check = $(PYTHON) signoff/checks/spare_cells.py --report $(SPARE_REPORT) --def $(CHECK_DEF) \
  --synthesized $(SPARE_SYNTH) --lef $(CELL_LEFS) $(MACRO_LEFS) --prefix $(SPARE_PREFIX) --limit-um 30 --min-groups 50 \
  $(if $(SPARE_BASE_DEF),--base-def $(SPARE_BASE_DEF) --used $(1))
SPARE_CHECK = $(call spare_check,$(SPARE_USED))

own_spare_cells:
	$(SPARE_CHECK)

# Trial metal-only change that wires every spare pin, routed on a copy of
# the final block in memory; after a change, every spare left
own_spare_reach: $(BUILD)/6_final.odb flow/spare_reach.tcl $(FLOW)
	SPARE_USED=$(SPARE_USED) $(PNR) flow/spare_reach.tcl 2>&1 | tee $(LOGS)/6_spare_reach.log

own_spare_reach_fault: $(BUILD)/6_final.odb flow/spare_reach.tcl $(FLOW)
	mkdir -p $(OWN)
	SPARE_USED=$(SPARE_USED) SPARE_REACH_BLOCK=$(SPARE_FAULT_GROUP)_inv_0 $(PNR) flow/spare_reach.tcl \
	  > $(OWN)/spare_reach_fault.log 2>&1 || true
	tail -3 $(OWN)/spare_reach_fault.log
	grep -q '^spare_reach: FAIL ' $(OWN)/spare_reach_fault.log

own_spare_cells_fault:
	mkdir -p $(OWN)
	$(SPARE_CHECK) --drop-group $(SPARE_FAULT_GROUP) > $(OWN)/spare_cells_fault.log || true
	cat $(OWN)/spare_cells_fault.log
	grep -q '^spare_cells: $(SPARE_FAULT_GROUP) .*not full' $(OWN)/spare_cells_fault.log
	grep -q '^spare_cells: FAIL [0-9]* faults' $(OWN)/spare_cells_fault.log

# A used spare left out of the change's list, to see the check fail on it
own_spare_used_fault:
	test -n "$(SPARE_USED)" || { echo "own_spare_used_fault: give SPARE_BASE_DEF and SPARE_USED, as after a change"; exit 1; }
	mkdir -p $(OWN)
	awk '/^spare / && !dropped { dropped = $$2; next } 1' $(SPARE_USED) > $(OWN)/spare_used_fault.txt
	$(call spare_check,$(OWN)/spare_used_fault.txt) > $(OWN)/spare_used_fault.log || true
	cat $(OWN)/spare_used_fault.log
	grep -q '^spare_cells: fault: .* is used by the change but not listed' $(OWN)/spare_used_fault.log
	grep -q '^spare_cells: FAIL [0-9]* faults' $(OWN)/spare_used_fault.log

# Timing views against the block
# Each view is timed in a wrapper, and the block flat, with the same plain port
# constraints; the view must nowhere read more slack than the block.
VIEW_COMPARE := $(BUILD)/views_compare

views_compare: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/reports/7_views_compare_$(corner).txt)

.SECONDARY: $(foreach side,block view,$(foreach corner,$(VIEW_CORNERS),$(VIEW_COMPARE)/$(side)_$(corner).txt))

$(VIEW_COMPARE)/wrapper.v: $(VIEWS)/$(TOP).v flow/views_compare.py
	mkdir -p $(VIEW_COMPARE)
	$(PYTHON) flow/views_compare.py wrapper --netlist $< --top $(TOP) --output $@

$(VIEW_COMPARE)/block_%.txt: $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views_compare.tcl $(FLOW)
	mkdir -p $(VIEW_COMPARE)
	SIDE=block CORNER=$* $(PNR) flow/views_compare.tcl 2>&1 | tee $(LOGS)/7_views_compare_block_$*.log

$(VIEW_COMPARE)/view_%.txt: $(VIEWS)/$(TOP)_%.lib $(VIEW_COMPARE)/wrapper.v flow/views_compare.tcl $(FLOW)
	SIDE=view CORNER=$* $(PNR) flow/views_compare.tcl 2>&1 | tee $(LOGS)/7_views_compare_view_$*.log

$(BUILD)/reports/7_views_compare_%.txt: $(VIEW_COMPARE)/block_%.txt $(VIEW_COMPARE)/view_%.txt flow/views_compare.py | $(BUILD)/reports
	$(PYTHON) flow/views_compare.py compare --block $< --model $(VIEW_COMPARE)/view_$*.txt > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# Power views
# The views take the activity of both windows of the idle power check, as the
# power analysis read it, and the power of the whole block in each.
$(VIEWS)/$(TOP)_activity_%.vcd.gz: $(OWN)/power/6_final_%.vcd | $(VIEWS)
	gzip -c -n $< > $@

$(VIEWS)/$(TOP)_power_%.rpt: $(OWN)/power/6_final_%.vcd $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views_power.tcl $(FLOW) | $(VIEWS)
	WINDOW=$* POWER_VCD=$< POWER_SCOPE=power_tb/dut REPORT=$@ $(PNR) flow/views_power.tcl 2>&1 | tee $(LOGS)/7_views_power_$*.log

# Power of the routed block by kind, by unit and by macro, from the full-load
# window of the idle power check, with the macros' power once each is clocked
# only in its access cycles. The whole-workload columns come from a sign-off
# run's power table and activity, where POWER_SIGNOFF names its folder. On a
# build without macro clock gates, MACRO_POWER_WRITE names a file for the
# prediction of each macro and MACRO_POWER_LABEL the release and run it comes
# from.
.PHONY: power_breakdown

POWER_BREAKDOWN ?= $(OWN)/power_breakdown
POWER_BREAKDOWN_REPORT ?= $(BUILD)/reports/power_breakdown.txt
POWER_LOAD_VCD ?= $(OWN)/power/6_final_load.vcd
POWER_SIGNOFF ?= $(if $(wildcard $(SIGNOFF_OUT)/power/instances.tsv),$(SIGNOFF_OUT))
POWER_BREAKDOWN_TABLES := $(foreach table,instances.tsv pins.tsv groups.json,$(POWER_BREAKDOWN)/$(table))
POWER_BREAKDOWN_ARGS = --instances $(POWER_BREAKDOWN)/instances.tsv --pins $(POWER_BREAKDOWN)/pins.tsv \
  --groups $(POWER_BREAKDOWN)/groups.json --netlist $(BUILD)/6_final.v --vcd $(POWER_LOAD_VCD) --scope power_tb/dut \
  --clock core_clk --period-ps $(GRADE_PERIOD_PS) --liberty $(TYPICAL_LIBS) --limits $(LIMITS) \
  $(if $(POWER_SIGNOFF),--signoff-dir $(POWER_SIGNOFF))
MACRO_POWER_WRITE ?=
MACRO_POWER_LABEL ?=

power_breakdown: $(POWER_BREAKDOWN_REPORT)

$(POWER_BREAKDOWN_TABLES) &: $(BUILD)/6_final.def $(BUILD)/6_final.spef $(POWER_LOAD_VCD) flow/power_breakdown.tcl
	mkdir -p $(POWER_BREAKDOWN)
	POWER_DEF=$(BUILD)/6_final.def POWER_SPEF=$(BUILD)/6_final.spef POWER_VCD=$(POWER_LOAD_VCD) POWER_SCOPE=power_tb/dut \
	  POWER_INSTANCES=$(POWER_BREAKDOWN)/instances.tsv POWER_PINS=$(POWER_BREAKDOWN)/pins.tsv \
	  POWER_GROUPS=$(POWER_BREAKDOWN)/groups.json \
	  $(OPENROAD_RUN) flow/power_breakdown.tcl > $(POWER_BREAKDOWN)/power_breakdown.log 2>&1
	grep -qx 'POWER BREAKDOWN WRITTEN' $(POWER_BREAKDOWN)/power_breakdown.log

$(POWER_BREAKDOWN_REPORT): $(POWER_BREAKDOWN_TABLES) $(BUILD)/6_final.v flow/power_breakdown.py $(LIMITS)
	mkdir -p $(dir $@)
	$(PYTHON) flow/power_breakdown.py $(POWER_BREAKDOWN_ARGS) \
	  $(if $(MACRO_POWER_WRITE),--write-prediction $(MACRO_POWER_WRITE) --run-label '$(MACRO_POWER_LABEL)') \
	  > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# SRAM macros at full load against their prediction
# The prediction holds each macro's full-load power on release 1.6's routed
# block, clocked in every cycle, and the power predicted once its clock is
# gated. Each macro of a gated build must come within 5% of it, with the same
# read, write and idle cycles in the window. The fault target scales every
# predicted power to 0.8, so that each macro reads a quarter over, and passes
# only if the check then fails.
.PHONY: own_macro_power own_macro_power_fault

MACRO_POWER_PREDICTION ?= signoff/macro_power_prediction.tsv
MACRO_POWER_TOLERANCE_PCT := 5
MACRO_POWER ?= $(OWN)/macro_power
MACRO_POWER_CHECK = $(PYTHON) flow/power_breakdown.py $(POWER_BREAKDOWN_ARGS) --prediction $(1) \
  --tolerance-pct $(MACRO_POWER_TOLERANCE_PCT)

own_macro_power: $(POWER_BREAKDOWN_TABLES) $(BUILD)/6_final.v flow/power_breakdown.py $(LIMITS)
	mkdir -p $(MACRO_POWER)
	$(call MACRO_POWER_CHECK,$(MACRO_POWER_PREDICTION)) | tee $(MACRO_POWER)/report.txt

own_macro_power_fault: $(POWER_BREAKDOWN_TABLES) $(BUILD)/6_final.v flow/power_breakdown.py $(LIMITS)
	mkdir -p $(MACRO_POWER)
	awk 'BEGIN { FS = OFS = "\t" } /^#/ || $$1 == "instance" || $$1 == "standard_cells" || $$1 == "block" { print; next } \
	  { $$6 = sprintf("%.4f", 0.8 * $$6); print }' $(MACRO_POWER_PREDICTION) > $(MACRO_POWER)/fault_prediction.tsv
	$(call MACRO_POWER_CHECK,$(MACRO_POWER)/fault_prediction.tsv) > $(MACRO_POWER)/fault.txt || true
	grep -A 100 '^Macros at full load against ' $(MACRO_POWER)/fault.txt || tail -n 3 $(MACRO_POWER)/fault.txt
	grep -q '^macro_power: FAIL [1-9][0-9]* of [0-9]* macros more than $(MACRO_POWER_TOLERANCE_PCT)% off' \
	  $(MACRO_POWER)/fault.txt

include eco/eco.mk
