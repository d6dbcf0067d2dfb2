# Change list of a later ECO
# Every cell added, removed, resized or moved, and every net whose wiring
# differs, between two routed DEFs of the block:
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
