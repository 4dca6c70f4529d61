# OWN CHECKS
# Hold table, flat timing across the hierarchy and the loop-port window, each on the routed databases by
# default. Every input is a variable, so a check can also run on an earlier stage.
CHECKS := $(BUILD)/checks

# HOLD TABLE
# Hold-fixing cells by level and cause, against 8% of each level's standard-cell area
HOLD_TABLE_SLICE_DB ?= $(SLICE)/final.odb
HOLD_TABLE_TOP_DB ?= $(TOP)/final.odb

.PHONY: hold-table
hold-table:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/hold_table_*.csv $(CHECKS)/hold_table.csv $(CHECKS)/hold_table.txt
	failed=0; \
	$(SLICE_ENV) OUT=$(CHECKS) CORNERS=slow IN=$(HOLD_TABLE_SLICE_DB) TABLE=$(CHECKS)/hold_table_phase_slice.csv \
	  $(OPENROAD) scripts/hold_table.tcl > $(CHECKS)/hold_table_phase_slice.log 2>&1 || failed=1; \
	$(TOP_ENV) OUT=$(CHECKS) CORNERS=slow IN=$(HOLD_TABLE_TOP_DB) TABLE=$(CHECKS)/hold_table_phase_detector.csv \
	  $(OPENROAD) scripts/hold_table.tcl > $(CHECKS)/hold_table_phase_detector.log 2>&1 || failed=1; \
	logs="$(CHECKS)/hold_table_phase_slice.log $(CHECKS)/hold_table_phase_detector.log"; \
	{ grep -h -m 1 "^level " $$logs | head -1; grep -hE "^(phase_slice|phase_detector|hold table) " $$logs; } \
	  > $(CHECKS)/hold_table.txt || true; \
	{ echo "level,cause,cells,endpoints,area_um2,share_pct,planned_pct"; \
	  tail -q -n +2 $(CHECKS)/hold_table_phase_slice.csv $(CHECKS)/hold_table_phase_detector.csv 2>/dev/null; } \
	  > $(CHECKS)/hold_table.csv || true; \
	cat $(CHECKS)/hold_table.txt; \
	[ $$failed -eq 0 ]
