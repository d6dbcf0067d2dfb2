# Changes on a routed block of an earlier release

# Register port change on release 1.8
# Release 1.8 is built from its release commit, with that commit's own RTL
# and scripts, in a folder of its own. The change then runs on its routed
# database in place of this build's repair stage, and this build's finish
# stage and all after it run unchanged. The sign-off, the own checks and
# every view are those of this build; the own checks read the stages up to
# the repair stage from release 1.8's build (LAYOUT_STAGES in the Makefile).
# The base's make gets none of this make's variables, so that it builds 1.8
# exactly as its commit does.
CHANGE_BASE_COMMIT := edfdd50
CHANGE_BASE := build/release_1_8
CHANGE_BASE_BUILD := $(CHANGE_BASE)/hamilton_wrp
CHANGE_CONFIG := signoff/hamilton_wrp_eco.toml

.PHONY: change_base
change_base: $(CHANGE_BASE_BUILD)/6_final.odb

$(CHANGE_BASE_BUILD)/6_final.odb:
	rm -rf $(CHANGE_BASE)
	mkdir -p $(CHANGE_BASE)/source
	git archive $(CHANGE_BASE_COMMIT) | tar -x -C $(CHANGE_BASE)/source
	env -u MAKEFLAGS -u MFLAGS -u RTL_FILES -u SDC_FUNC -u SDC_SHIFT -u LIMITS -u PNR_HOOKS -u TOP -u BUILD \
	  $(MAKE) -C $(CHANGE_BASE)/source finish clock_report BUILD=$(abspath $(CHANGE_BASE_BUILD)) THREADS=$(THREADS) \
	  > $(CHANGE_BASE)/build.log 2>&1 || { tail -20 $(CHANGE_BASE)/build.log; exit 1; }

ifdef ECO_BASE

$(BUILD)/5_3_base.odb: $(ECO_BASE)/6_final.odb | $(LOGS) $(BUILD)/reports
	cp $< $@

# The new flops take their names from this build's synthesis of the RTL, and
# the chains lose the old synchronizer's flops
$(BUILD)/5_3_eco.odb $(BUILD)/reports/5_3_scan_chains.txt &: $(BUILD)/5_3_base.odb $(BUILD)/1_synth.v \
    $(ECO_BASE)/reports/3_2_scan_chains.txt eco/register_port.tcl $(FLOW)
	CHANGE_SYNTH=$(BUILD)/1_synth.v BASE_CHAINS=$(ECO_BASE)/reports/3_2_scan_chains.txt \
	  $(PNR) eco/register_port.tcl 2>&1 | tee $(LOGS)/5_3_change.log

endif

# Metal-only changes

# Change list between any two routed DEFs of the block:
#   make change_list CHANGE_BEFORE=<base 6_final.def> CHANGE_AFTER=<changed 6_final.def>
# A change's own lists of the spares it used and the nets it rewired go in
# CHANGE_SPARES and CHANGE_NETS, and are then held against the DEFs.
CHANGE_BEFORE ?=
CHANGE_AFTER ?= $(BUILD)/6_final.def
CHANGE_LIST ?= $(BUILD)/reports/change_list.txt
CHANGE_SPARES ?=
CHANGE_NETS ?=

.PHONY: change_list
change_list: | $(BUILD)/reports
	test -n "$(CHANGE_BEFORE)" || { echo "change_list: give CHANGE_BEFORE, the routed DEF before the change"; exit 1; }
	$(PYTHON) eco/change_list.py --before $(CHANGE_BEFORE) --after $(CHANGE_AFTER) --lef $(TECH_LEF) \
	  --prefix $(SPARE_PREFIX) $(if $(CHANGE_SPARES),--spares $(CHANGE_SPARES)) $(if $(CHANGE_NETS),--nets $(CHANGE_NETS)) \
	  > $(CHANGE_LIST).tmp
	mv $(CHANGE_LIST).tmp $(CHANGE_LIST)
	head -12 $(CHANGE_LIST)
