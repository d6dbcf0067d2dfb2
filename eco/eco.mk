# Metal-only changes on the routed block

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
