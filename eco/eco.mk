# Release 1.3: the metal-only change on the routed 1.2 block
#
# The RTL and test changes are patches, applied to a copy of the sources in the
# ECO's build folder. The copy is synthesized for the equivalence checks, and
# the layout starts from 1.2's routed database. The finish stage and all after
# it are the base flow's, run by a second make in the ECO's build folder with
# ECO_BASE naming 1.2's.

ECO_BUILD ?= $(BUILD)_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_CASES := tile_error,mesh_error,fovea_periphery_error,mesh_beat_error,mesh_middle_error,interleave_error
ECO_CONFIG := signoff/hamilton_wrp_eco.toml
ECO_SIGNOFF_OUT := build/signoff/hamilton_wrp_eco
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# The ECO's own make: its build folder, the patched sources, 1.2's files for
# the checks that look back, and its sign-off configuration
# Utilization starts at 1.2's floorplan and takes 1.2's placement as the
# placed stage. The chains were stitched in 1.2, and the change's order file
# holds the spare flops it stitched in. The spare check judges the groups on
# 1.2's layout, against 1.2's synthesis.
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD) RTL_FILES='$(ECO_RTL)' RESET_RTL='$(ECO_RTL)' \
  UTILIZATION_START=$(BUILD)/2_3_power_grid.odb UTILIZATION_STAGES='$(BUILD)/3_4_place.odb $(ECO_BUILD)/6_final.odb' \
  SCAN_STITCHED=$(BUILD)/3_2_scan_stitch.odb SCAN_CHAINS=$(ECO_BUILD)/reports/eco_scan_chains.txt \
  SPARE_REPORT=$(BUILD)/reports/3_3_spare_cells.txt SPARE_SYNTH=$(BUILD)/1_synth.v \
  SPARE_BASE_DEF=$(BUILD)/6_final.def SPARE_USED=$(ECO_BUILD)/reports/eco_spares.txt \
  SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)
ECO_SIGNOFF_ARGS = -D build=$(ECO_BUILD) -D base=$(BUILD) --out $(ECO_SIGNOFF_OUT) \
  $(if $(SIGNOFF_RELEASE),--release) $(if $(SIGNOFF_RECORD),--record)

.PHONY: eco_source eco_bench eco_layout eco_views eco_signoff eco_own_checks eco_check_faults

# Patched copy
eco_source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: design.json eco/eco.mk $(ECO_PATCHES) eco/copy_design.py $(RTL_FILES) $(wildcard tb/* model/*.py) \
    $(shell find tests/cases -type f 2>/dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; done
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py --output tests/cases --only $(ECO_CASES)
	$(PYTHON) eco/copy_design.py --design design.json --copy $(ECO_SRC) --output $@.tmp
	mv $@.tmp $@

# The bench of the patched copy, as CI runs it
eco_bench: eco_source
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -D build=$(ECO_BUILD) -D base=$(BUILD)

# Layout, views and checks of the changed block
eco_layout: eco_source $(BUILD)/6_final.odb $(BUILD)/6_final.def
	$(ECO_MAKE) synth finish paths gds picture eco_report

eco_views: eco_layout
	$(ECO_MAKE) views views_compare

eco_signoff:
	$(SIGNOFF) run $(ECO_CONFIG) $(ECO_SIGNOFF_ARGS)

eco_own_checks:
	status=0; \
	$(ECO_MAKE) drc_markers || status=1; \
	$(ECO_MAKE) own_checks || status=1; \
	exit $$status

# The spare checks seen to fail on the changed block
eco_check_faults:
	$(ECO_MAKE) own_spare_cells_fault own_spare_used_fault own_spare_reach_fault

ifdef ECO_BASE

# The change on 1.2's routed database, in the place of the repair stage
$(BUILD)/5_3_eco.odb $(BUILD)/reports/eco_spares.txt $(BUILD)/reports/eco_nets.txt $(BUILD)/reports/eco_scan_chains.txt \
    $(BUILD)/reports/eco_flags.txt &: \
    $(ECO_BASE)/6_final.odb eco/burst_errors.tcl $(FLOW) | $(LOGS) $(BUILD)/reports
	$(PNR) eco/burst_errors.tcl 2>&1 | tee $(LOGS)/5_3_eco_burst_errors.log

.PHONY: eco_report eco_picture
eco_report: $(BUILD)/reports/eco_change_list.txt $(BUILD)/reports/eco_spares.png $(BUILD)/reports/eco_paths.rpt

# Slack of the change's paths and shift links, and hold at the port
# registers, on 1.2 and on 1.3, each with its own parasitics
ECO_PATH_PARTS = $(foreach mode,func shift,$(BUILD)/reports/eco_paths_1.2_$(mode).txt $(BUILD)/reports/eco_paths_1.3_$(mode).txt)

$(BUILD)/reports/eco_paths_1.2_%.txt: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef eco/burst_errors_paths.tcl $(FLOW)
	BUILD=$(ECO_BASE) MODE=$* PATHS_LABEL=1.2 PATHS_OUT=$@ $(PNR) eco/burst_errors_paths.tcl > $(LOGS)/eco_paths_1.2_$*.log 2>&1

$(BUILD)/reports/eco_paths_1.3_%.txt: $(BUILD)/6_final.odb $(BUILD)/6_final.spef eco/burst_errors_paths.tcl $(FLOW)
	MODE=$* PATHS_LABEL=1.3 PATHS_OUT=$@ $(PNR) eco/burst_errors_paths.tcl > $(LOGS)/eco_paths_1.3_$*.log 2>&1

$(BUILD)/reports/eco_paths.rpt: $(ECO_PATH_PARTS)
	printf '%-8s %-5s %-36s %8s  %-48s %8s  %s\n' block mode path "setup ps" "setup startpoint (SS)" "hold ps" \
	  "hold startpoint (FF)" > $@
	cat $^ >> $@
	cat $@

# Every cell, net, layer and spare that differs from 1.2's routed DEF
$(BUILD)/reports/eco_change_list.txt: $(ECO_BASE)/6_final.def $(BUILD)/6_final.def $(BUILD)/reports/eco_spares.txt \
    $(BUILD)/reports/eco_nets.txt eco/change_list.py
	$(PYTHON) eco/change_list.py --before $(ECO_BASE)/6_final.def --after $(BUILD)/6_final.def --lef $(TECH_LEF) \
	  --prefix $(SPARE_PREFIX) --spares $(BUILD)/reports/eco_spares.txt --nets $(BUILD)/reports/eco_nets.txt > $@.tmp
	mv $@.tmp $@
	head -12 $@

# The used spares and the new wires highlighted, which needs the viewer's
# selection
eco_picture: $(BUILD)/reports/eco_spares.png

$(BUILD)/reports/eco_spares.png: $(BUILD)/6_final.def $(BUILD)/reports/eco_spares.txt $(BUILD)/reports/eco_nets.txt \
    eco/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash eco/picture.tcl 2>&1 | tee $(LOGS)/eco_picture.log

else

# The change's picture alone, in the ECO's folder
.PHONY: eco_picture
eco_picture:
	$(ECO_MAKE) eco_picture

endif

# Change list between any two routed DEFs of the block:
#   make change_list CHANGE_BEFORE=<base 6_final.def> CHANGE_AFTER=<changed 6_final.def>
CHANGE_BEFORE ?=
CHANGE_AFTER ?= $(BUILD)/6_final.def
CHANGE_LIST ?= $(BUILD)/reports/change_list.txt

.PHONY: change_list
change_list: | $(BUILD)/reports
	test -n "$(CHANGE_BEFORE)" || { echo "change_list: give CHANGE_BEFORE, the routed DEF before the change"; exit 1; }
	$(PYTHON) eco/change_list.py --before $(CHANGE_BEFORE) --after $(CHANGE_AFTER) --lef $(TECH_LEF) \
	  --prefix $(SPARE_PREFIX) > $(CHANGE_LIST).tmp
	mv $(CHANGE_LIST).tmp $(CHANGE_LIST)
	head -12 $(CHANGE_LIST)
