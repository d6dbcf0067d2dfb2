# Release 1.1: the functional ECO on the routed 1.0 block
#
# The RTL and test changes are patches, applied to a copy of the sources in the
# ECO's build folder. The copy is synthesized for the equivalence checks, and
# the layout starts from 1.0's routed database. Every later stage is the base
# flow's, run by a second make in the ECO's build folder with ECO_BASE naming
# 1.0's.

ECO_BUILD ?= $(BUILD)_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_CASES := tile_error,mesh_error,fovea_periphery_error,mesh_beat_error
ECO_CONFIG := signoff/hamilton_wrp_eco.toml
ECO_SIGNOFF_OUT := build/signoff/hamilton_wrp_eco
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# The ECO's own make: its build folder, the patched sources, the start
# files of 1.0 for the checks that look back, and its sign-off configuration
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD) RTL_FILES='$(ECO_RTL)' RESET_RTL='$(ECO_RTL)' \
  UTILIZATION_START=$(BUILD)/2_3_power_grid.odb UTILIZATION_STAGES='$(BUILD)/3_3_place.odb $(ECO_BUILD)/6_final.odb' \
  SCAN_STITCHED=$(BUILD)/3_2_scan_stitch.odb SCAN_CHAINS=$(BUILD)/reports/3_2_scan_chains.txt \
  SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)
ECO_SIGNOFF_ARGS = -D build=$(ECO_BUILD) -D base=$(BUILD) $(if $(SIGNOFF_RELEASE),--release) $(if $(SIGNOFF_RECORD),--record)

.PHONY: eco_source eco_bench eco_layout eco_views eco_signoff eco_own_checks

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
eco_layout: eco_source $(BUILD)/6_final.odb
	$(ECO_MAKE) synth finish paths gds picture eco_report

eco_views: eco_layout
	$(ECO_MAKE) views views_compare

eco_signoff:
	$(SIGNOFF) run $(ECO_CONFIG) $(ECO_SIGNOFF_ARGS)

eco_own_checks:
	$(ECO_MAKE) drc_markers own_checks

ifdef ECO_BASE

# The 1.0 block with the change placed and routed; the base flow's repair
# stage takes it from here
$(BUILD)/eco_start.odb: $(ECO_BASE)/6_final.odb | $(LOGS)
	cp $< $@

$(BUILD)/5_2_route.odb: $(BUILD)/eco_start.odb eco/error_data.tcl $(FLOW)
	$(PNR) eco/error_data.tcl 2>&1 | tee $(LOGS)/5_2_eco_error_data.log

# Paths through the new gates, before and after
.PHONY: eco_report
eco_report: $(BUILD)/reports/eco_paths.rpt $(BUILD)/reports/eco_gates.png $(BUILD)/reports/eco_change_list.txt

# Every cell and net that differs from 1.0's routed DEF
$(BUILD)/reports/eco_change_list.txt: $(ECO_BASE)/6_final.def $(BUILD)/6_final.def eco/change_list.py
	$(PYTHON) eco/change_list.py --before $(ECO_BASE)/6_final.def --after $(BUILD)/6_final.def > $@.tmp
	mv $@.tmp $@
	head -3 $@

# The new gates highlighted, which needs the viewer's selection
$(BUILD)/reports/eco_gates.png: $(BUILD)/6_final.def eco/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash eco/picture.tcl 2>&1 | tee $(LOGS)/eco_picture.log

$(BUILD)/reports/eco_paths.rpt: $(ECO_BASE)/6_final.odb $(BUILD)/6_final.odb eco/error_data_paths.tcl $(FLOW)
	BUILD=$(ECO_BASE) PATHS_LABEL=1.0 PATHS_OUT=$@.base $(PNR) eco/error_data_paths.tcl > $(LOGS)/eco_paths_base.log 2>&1
	PATHS_LABEL=1.1 PATHS_OUT=$@.eco $(PNR) eco/error_data_paths.tcl > $(LOGS)/eco_paths.log 2>&1
	printf '%-8s %-24s %10s  %-52s %10s  %s\n' block group "setup ps" "setup endpoint (slow)" "hold ps" "hold endpoint (fast)" > $@
	cat $@.base $@.eco >> $@
	rm $@.base $@.eco
	cat $@

endif
