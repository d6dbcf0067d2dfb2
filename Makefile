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
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

export TOP BUILD THREADS CACHE_LINES PLATFORM_DIR RTL_FILES SDC_FUNC SDC_SHIFT
export SIGNOFF_SDC_DIR LIMITS SLOW_LIBS TECH_LEF CELL_LEFS MACRO_LEFS

LOGS := $(BUILD)/logs
FLOW := flow/settings.tcl flow/load.tcl

.PHONY: all synth floorplan place report signoff_bench early equiv check_floorplan ci clean
.PHONY: cts route finish views signoff

all: report

$(LOGS) $(BUILD)/reports:
	mkdir -p $@

# Synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl | $(LOGS)
	$(SYNTH) $(BUILD) 2>&1 | tee $(LOGS)/1_synth.log

# Floorplan, scan flops and power grid
floorplan: $(BUILD)/2_3_power_grid.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW) | $(LOGS)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(BUILD)/2_2_scan_swap.odb: $(BUILD)/2_1_floorplan.odb flow/scan_swap.tcl $(FLOW)
	$(PNR) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_2_scan_swap.log

$(BUILD)/2_3_power_grid.odb: $(BUILD)/2_2_scan_swap.odb flow/power_grid.tcl $(FLOW) $(LIMITS) | $(BUILD)/reports
	$(PNR) flow/power_grid.tcl 2>&1 | tee $(LOGS)/2_3_power_grid.log

# Placement and scan chains
place: $(BUILD)/3_3_place.odb

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_3_power_grid.odb flow/global_place.tcl $(FLOW)
	$(PNR) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl $(FLOW)
	$(PNR) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_2_scan_stitch.log

$(BUILD)/3_3_place.odb: $(BUILD)/3_2_scan_stitch.odb flow/detail_place.tcl $(FLOW)
	$(PNR) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_3_place.log

# Reports and the layout picture
report: $(BUILD)/reports/3_place.rpt $(BUILD)/reports/3_place.png

$(BUILD)/reports/3_place.rpt $(BUILD)/3_place.def $(BUILD)/3_place.v &: $(BUILD)/3_3_place.odb flow/report.tcl $(FLOW) | $(BUILD)/reports
	$(PNR) flow/report.tcl 2>&1 | tee $(LOGS)/3_report.log

$(BUILD)/reports/3_place.png: $(BUILD)/3_place.def flow/picture.tcl | $(BUILD)/reports
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/3_picture.log

# Checks
signoff_bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

early: $(BUILD)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

equiv: $(BUILD)/3_place.v
	$(EQUIV) $(BUILD)/3_place.v $(BUILD)/equiv 2>&1 | tee $(LOGS)/equiv.log

check_floorplan: $(BUILD)/2_3_power_grid.odb $(BUILD)/3_3_place.odb flow/check_floorplan.tcl
	CHECK_DB=$(BUILD)/2_3_power_grid.odb $(PNR) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	CHECK_DB=$(BUILD)/3_3_place.odb $(PNR) flow/check_floorplan.tcl 2>&1 | tee -a $(LOGS)/check_floorplan.log

ci: signoff_bench report check_floorplan equiv early

# Stages after placement are not written yet
cts route finish views signoff:
	@echo "make $@: this stage of the flow is not written yet" >&2
	@false

clean:
	rm -rf $(BUILD)
