# OWN CHECKS
# Hold table, flat timing across the hierarchy and the loop-port window, each on the routed databases by
# default. Every input is a variable, so a check can also run on an earlier stage.
CHECKS := $(BUILD)/checks

# HOLD TABLE
# Hold-fixing cells by level and cause, against 8% of each level's standard-cell area. The top's cells named with
# HOLD_TABLE_NEW_PREFIX are counted again alone.
HOLD_TABLE_SLICE_DB ?= $(SLICE)/final.odb
HOLD_TABLE_TOP_DB ?= $(TOP)/final.odb
HOLD_TABLE_NEW_PREFIX ?=

.PHONY: hold-table
hold-table:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/hold_table_*.csv $(CHECKS)/hold_table.csv $(CHECKS)/hold_table.txt
	failed=0; \
	$(SLICE_ENV) OUT=$(CHECKS) CORNERS=slow IN=$(HOLD_TABLE_SLICE_DB) TABLE=$(CHECKS)/hold_table_phase_slice.csv \
	  $(OPENROAD) scripts/hold_table.tcl > $(CHECKS)/hold_table_phase_slice.log 2>&1 || failed=1; \
	$(TOP_ENV) OUT=$(CHECKS) CORNERS=slow IN=$(HOLD_TABLE_TOP_DB) TABLE=$(CHECKS)/hold_table_phase_detector.csv \
	  NEW_HOLD_PREFIX=$(HOLD_TABLE_NEW_PREFIX) \
	  $(OPENROAD) scripts/hold_table.tcl > $(CHECKS)/hold_table_phase_detector.log 2>&1 || failed=1; \
	logs="$(CHECKS)/hold_table_phase_slice.log $(CHECKS)/hold_table_phase_detector.log"; \
	{ grep -h -m 1 "^level " $$logs | head -1; grep -hE "^(phase_slice|phase_detector|hold table) " $$logs; } \
	  > $(CHECKS)/hold_table.txt || true; \
	{ echo "level,cause,cells,endpoints,area_um2,share_pct,planned_pct"; \
	  tail -q -n +2 $(CHECKS)/hold_table_phase_slice.csv $(CHECKS)/hold_table_phase_detector.csv 2>/dev/null; } \
	  > $(CHECKS)/hold_table.csv || true; \
	cat $(CHECKS)/hold_table.txt; \
	[ $$failed -eq 0 ]

# FLAT TIMING
# Both levels' final netlists linked flat in one sta session a mode and corner, with each level's SPEF,
# the slice's read once for every copy. Leave a parasitics folder empty to time the netlists without SPEF.
SIGNOFF_OUT ?= build/signoff
# Sign-off names each extracted SPEF after its corner's full name.
SPEF_CORNER_slow := slow_1p08V_125C
SPEF_CORNER_fast := fast_1p32V_m40C
spef_file = $(1)/$$(if [ $$corner = slow ]; then echo $(SPEF_CORNER_slow); else echo $(SPEF_CORNER_fast); fi).spef
FLAT_SLICE_NETLIST ?= $(SIGNOFF_OUT)/phase_slice/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/phase_detector/layout/final.v
FLAT_SLICE_PARASITICS ?= $(SIGNOFF_OUT)/phase_slice/parasitics
FLAT_TOP_PARASITICS ?= $(SIGNOFF_OUT)/phase_detector/parasitics

.PHONY: flat-timing
flat-timing:
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/flat_timing.rpt; failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner THREADS=$(THREADS) SDC=constraints/phase_detector.$$mode.sdc \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	    TOP_SPEF=$(if $(FLAT_TOP_PARASITICS),$(call spef_file,$(FLAT_TOP_PARASITICS))) \
	    SLICE_SPEF=$(if $(FLAT_SLICE_PARASITICS),$(call spef_file,$(FLAT_SLICE_PARASITICS))) \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECKS)/flat_timing_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep "^$$mode $$corner" $(CHECKS)/flat_timing_$${mode}_$$corner.log >> $(CHECKS)/flat_timing.rpt || failed=1; \
	done; done; \
	cat $(CHECKS)/flat_timing.rpt; [ $$failed -eq 0 ]

# ROUTED CLOCK REPORTS
# The clock-tree stage's reports run again on each level's final database with that level's extraction, both
# modes, one corner a session. The top takes the routed slice's own tree from an ideal edge at its pins, measured
# first in sessions of its own, and adds it to each slice pin's arrival. CLOCK_TOP_NETS names a file of clock nets
# whose every sink the top's report measures as well. Each fails on a missed limit, a file that cannot be read or
# a line that a session did not print.
CLOCK_SLICE_DB ?= $(SLICE)/final.odb
CLOCK_SLICE_PARASITICS ?= $(SLICE)/final
CLOCK_TOP_DB ?= $(TOP)/final.odb
CLOCK_TOP_PARASITICS ?= $(TOP)/final
CLOCK_TOP_NETS ?=
CLOCK_SLICE_TREE := $(CHECKS)/clock_slice_tree.txt

# Lines that every corner must hold, by level and mode, with a dot for each space
CLOCK_LINES.phase_slice.func := clk_dsp:.registers clk_dsp:.SRAM.clock.pins clk_dsp:.all.sinks clk_adc:.registers \
  clk_adc:.ADC.capture.registers :.clock.limits.met
CLOCK_LINES.phase_slice.shift := scan_clk:.registers scan_clk:.SRAM.clock.pins scan_clk:.all.sinks \
  scan_clk_adc:.registers scan_clk_adc:.ADC.capture.registers both.trees:.registers :.clock.limits.met
CLOCK_LINES.phase_detector.func := clk_dsp:.top.registers clk_dsp:.loop-port.registers clk_dsp:.SRAM.clock.pins \
  clk_dsp:.block.registers clk_fab:.top.registers clk_fab:.block.registers \
  $(foreach n,0 1 2 3,clk_dsp:.u_slice$(n)/clk_dsp.at clk_adc$(n):.u_slice$(n)/clk_adc.at \
    clk_adc$(n):.ADC.capture.registers.of.u_slice$(n) clk_adc$(n):.block.registers \
    :.u_slice$(n).clk_dsp.registers :.u_slice$(n).clk_adc.registers) :.clock.limits.met
CLOCK_LINES.phase_detector.shift := scan_clk:.top.registers scan_clk:.loop-port.registers scan_clk:.SRAM.clock.pins \
  scan_clk:.block.registers \
  $(foreach n,0 1 2 3,scan_clk:.u_slice$(n)/clk_dsp.at scan_clk:.u_slice$(n)/clk_adc.at \
    scan_clk:.ADC.capture.registers.of.u_slice$(n) :.u_slice$(n).both.trees.registers) :.clock.limits.met

# Level, environment, database and parasitics prefix
define routed_clock_report
	rm -f $(CHECKS)/clock_$(1).rpt; \
	for mode in func shift; do for corner in slow fast; do \
	  $(2) SDC=constraints/$(1).$$mode.sdc MODE=$$mode CORNERS=$$corner IN=$(3) SPEF=$(4)_$$corner.spef \
	    $(OPENROAD) $(if $(filter phase_slice,$(1)),scripts/clock_report.tcl,scripts/top_clock_report.tcl) \
	    > $(CHECKS)/clock_$(1)_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep "^$$mode $$corner" $(CHECKS)/clock_$(1)_$${mode}_$$corner.log >> $(CHECKS)/clock_$(1).rpt || failed=1; \
	  grep -h "failed" $(CHECKS)/clock_$(1)_$${mode}_$$corner.log || true; \
	done; done; \
	for mode in func shift; do for corner in slow fast; do \
	  lines="$(CLOCK_LINES.$(1).func)"; [ $$mode = func ] || lines="$(CLOCK_LINES.$(1).shift)"; \
	  for line in $$lines; do \
	    grep -q "^$$mode $$corner.*$$line" $(CHECKS)/clock_$(1).rpt 2>/dev/null \
	      || { echo "clock_$(1).rpt: no line \"$$mode $$corner ... $$line\""; failed=1; }; \
	  done; \
	done; done; \
	cat $(CHECKS)/clock_$(1).rpt 2>/dev/null || true; [ $$failed -eq 0 ]
endef

.PHONY: slice-clock top-clock
slice-clock:
	mkdir -p $(CHECKS)
	failed=0; \
	$(call routed_clock_report,phase_slice,$(SLICE_ENV),$(CLOCK_SLICE_DB),$(CLOCK_SLICE_PARASITICS))

top-clock:
	mkdir -p $(CHECKS)
	rm -f $(CLOCK_SLICE_TREE); failed=0; \
	for corner in slow fast; do \
	  $(SLICE_ENV) TIMING_VIEWS=1 CORNERS=$$corner IN=$(CLOCK_SLICE_DB) SPEF=$(CLOCK_SLICE_PARASITICS)_$$corner.spef \
	    $(OPENROAD) scripts/top_clock_report.tcl > $(CHECKS)/clock_slice_tree_$$corner.log 2>&1 || failed=1; \
	  grep '^slice ' $(CHECKS)/clock_slice_tree_$$corner.log >> $(CLOCK_SLICE_TREE) || failed=1; \
	done; \
	$(call routed_clock_report,phase_detector,$(TOP_ENV) SLICE_LATENCY=$(CLOCK_SLICE_TREE) CLOCK_NETS=$(CLOCK_TOP_NETS),$(CLOCK_TOP_DB),$(CLOCK_TOP_PARASITICS))

# LOOP-PORT WINDOW
# Both ends of the 4.0 +/- 0.3 ns clk_dsp window at the loop-port registers: setup at the slow corner and hold
# at the fast corner, one corner a session, worst per port group. loop-window times the routed top with sign-off's
# SPEF, loop-window-placed the padded top before routing with placement estimates. Leave the parasitics folder
# empty to estimate from placement, and set LOOP_WINDOW_IDEAL_LATENCY for a database without a clock tree.
LOOP_WINDOW_DB ?= $(TOP)/final.odb
LOOP_WINDOW_PARASITICS ?= $(SIGNOFF_OUT)/phase_detector/parasitics
LOOP_WINDOW_PLACED_DB ?= $(TOP)/hold.odb
LOOP_WINDOW_IDEAL_LATENCY ?=
LOOP_WINDOW_REGISTER_LATENCY ?=

# Report name, database and parasitics folder
define loop_window
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/$(1).rpt; failed=0; \
	for corner in slow fast; do \
	  $(TOP_ENV) OUT=$(CHECKS) CORNERS=$$corner IN=$(2) \
	    SPEF=$(if $(3),$(call spef_file,$(3))) \
	    IDEAL_LATENCY=$(LOOP_WINDOW_IDEAL_LATENCY) REGISTER_LATENCY=$(LOOP_WINDOW_REGISTER_LATENCY) \
	    $(OPENROAD) scripts/loop_window.tcl > $(CHECKS)/$(1)_$$corner.log 2>&1 || failed=1; \
	  grep "^loop window" $(CHECKS)/$(1)_$$corner.log >> $(CHECKS)/$(1).rpt || failed=1; \
	done; \
	cat $(CHECKS)/$(1).rpt; [ $$failed -eq 0 ]
endef

.PHONY: loop-window loop-window-placed
loop-window:
	$(call loop_window,loop_window,$(LOOP_WINDOW_DB),$(LOOP_WINDOW_PARASITICS))

loop-window-placed:
	$(call loop_window,loop_window_placed,$(LOOP_WINDOW_PLACED_DB),)

# CELLS BY UNIT
# Each level synthesized with its hierarchy kept, counted unit by unit without ABC's buffers
.PHONY: cells-by-unit
cells-by-unit:
	mkdir -p $(CHECKS)/cells_phase_slice $(CHECKS)/cells_phase_detector
	TOP=phase_slice OUT=$(CHECKS)/cells_phase_slice RTL="$(SLICE_RTL)" BLACKBOX="" PERIOD_NS=7.5 \
	  ABC_SCRIPT=flow/common/abc.script yosys -c scripts/cells_by_unit.tcl > $(CHECKS)/cells_phase_slice/yosys.log
	TOP=phase_detector OUT=$(CHECKS)/cells_phase_detector RTL="$(TOP_RTL)" BLACKBOX="phase_slice" PERIOD_NS=7.5 \
	  ABC_SCRIPT=flow/common/abc.script yosys -c scripts/cells_by_unit.tcl > $(CHECKS)/cells_phase_detector/yosys.log
	for level in phase_slice phase_detector; do \
	  echo "$$level"; $(PYTHON) scripts/cells_table.py $(CHECKS)/cells_$$level/cells_by_unit.txt $$level \
	    | tee $(CHECKS)/cells_$$level/units.txt; \
	done
