# TOP CLOCK TREE AND HOLD REPAIR
# The top's tree is balanced against the slice's own tree, so its stages read slice views written from the slice's
# hold database with the tree built, and the slice's register latency measured from an ideal edge at its pins.
TOP_SHIFT_SDC := constraints/phase_detector.shift.sdc
SLICE_TREE_VIEWS := $(SLICE)/tree_views
SLICE_TREE_LATENCY := $(SLICE)/tree_latency.txt
# Release 1.4's tree runs on the clock stage's own settings; a later release names a settings file of its own.
TREE_SETTINGS ?=
# The same for the ECO rounds on the routed top
ECO_SETTINGS ?=
# and for the antenna stage after them
ANTENNA_SETTINGS ?=
TOP_TREE_ENV := LEVEL=phase_detector OUT=$(TOP) SDC=$(TOP_SDC) MACRO_LEFS=$(SLICE_VIEWS)/phase_slice.lef \
  MACRO_LIBS_SLOW=$(SLICE_TREE_VIEWS)/phase_slice_slow.lib MACRO_LIBS_FAST=$(SLICE_TREE_VIEWS)/phase_slice_fast.lib \
  SLICE_LATENCY=$(SLICE_TREE_LATENCY) TREE_SETTINGS=$(TREE_SETTINGS)

# Slice views with the tree, one corner a session
inputs.phase_slice/tree_views := $(SLICE)/hold.odb flow/phase_slice/abstract.tcl $(COMMON_FLOW) $(SLICE_SDC)
$(SLICE)/tree_views.stamp: | $(inputs.phase_slice/tree_views)

$(SLICE_TREE_VIEWS)/phase_slice_slow.lib $(SLICE_TREE_VIEWS)/phase_slice_fast.lib &: $(SLICE)/tree_views.stamp
	mkdir -p $(@D)
	for corner in slow fast typ; do \
	  $(SLICE_ENV) TIMING_VIEWS=1 OUT=$(@D) IN=$(SLICE)/hold.odb CORNERS=$$corner \
	    $(OPENROAD) <(echo 'set ::clock_tree_built 1; source flow/phase_slice/abstract.tcl') > $(@D)/$$corner.log; \
	done

# The slice's register latency from its pins at the slow and fast corners
inputs.phase_slice/tree_latency := $(SLICE)/hold.odb scripts/top_clock_report.tcl scripts/clock_load.tcl $(COMMON_FLOW) $(SLICE_SDC)
$(SLICE)/tree_latency.stamp: | $(inputs.phase_slice/tree_latency)

$(SLICE_TREE_LATENCY): $(SLICE)/tree_latency.stamp
	rm -f $@.part
	for corner in slow fast; do \
	  $(SLICE_ENV) TIMING_VIEWS=1 CORNERS=$$corner IN=$(SLICE)/hold.odb $(OPENROAD) scripts/top_clock_report.tcl > $(SLICE)/tree_latency_$$corner.log; \
	  grep '^slice ' $(SLICE)/tree_latency_$$corner.log >> $@.part; \
	done
	mv $@.part $@

TOP_TREE_INPUTS := flow/phase_detector/rebuffer_chains.tcl $(SLICE_TREE_VIEWS)/phase_slice_slow.lib $(SLICE_TREE_VIEWS)/phase_slice_fast.lib $(SLICE_TREE_LATENCY) \
  flow/phase_detector/setup.tcl $(COMMON_FLOW) $(TOP_SDC)

# Clock trees, trunks and the scan_clk branch
inputs.$(TOP_KEY)/cts := $(TOP)/place.odb flow/phase_detector/clock.tcl $(TREE_SETTINGS) $(TOP_TREE_INPUTS)
$(TOP)/cts.stamp: | $(inputs.$(TOP_KEY)/cts)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(TOP_TREE_ENV) IN=$(TOP)/place.odb $(OPENROAD) flow/phase_detector/clock.tcl > $(TOP)/cts.log

# Insertion, skew and loop-port arrival in both modes, one corner a session; fails on a missed limit
inputs.$(TOP_KEY)/cts_report := $(TOP)/cts.odb scripts/top_clock_report.tcl scripts/clock_load.tcl $(TOP_SHIFT_SDC) $(TOP_TREE_INPUTS)
$(TOP)/cts_report.stamp: | $(inputs.$(TOP_KEY)/cts_report)

$(TOP)/cts.clock.rpt: $(TOP)/cts_report.stamp
	rm -f $@.part; failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  $(TOP_TREE_ENV) SDC=constraints/phase_detector.$$mode.sdc MODE=$$mode CORNERS=$$corner IN=$(TOP)/cts.odb \
	    $(OPENROAD) scripts/top_clock_report.tcl > $(TOP)/clock_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep "^$$mode " $(TOP)/clock_$${mode}_$$corner.log >> $@.part || failed=1; \
	done; done; \
	cat $@.part; [ $$failed -eq 0 ]
	mv $@.part $@

# Loop-port output padding, ahead of hold repair so that hold repair leaves those outputs alone
inputs.$(TOP_KEY)/loop_padding := $(TOP)/cts.odb flow/phase_detector/loop_padding.tcl flow/phase_detector/pin_order.tcl \
  flow/phase_detector/padding_cells.tcl $(TOP_TREE_INPUTS)
$(TOP)/loop_padding.stamp: | $(inputs.$(TOP_KEY)/loop_padding)

$(TOP)/loop_padding.odb: $(TOP)/loop_padding.stamp
	$(TOP_TREE_ENV) IN=$(TOP)/cts.odb $(OPENROAD) flow/phase_detector/loop_padding.tcl > $(TOP)/loop_padding.log

inputs.$(TOP_KEY)/hold := $(TOP)/loop_padding.odb flow/phase_detector/hold.tcl $(TOP_TREE_INPUTS)
$(TOP)/hold.stamp: | $(inputs.$(TOP_KEY)/hold)

$(TOP)/hold.odb: $(TOP)/hold.stamp
	$(TOP_TREE_ENV) IN=$(TOP)/loop_padding.odb $(OPENROAD) flow/phase_detector/hold.tcl > $(TOP)/hold.log

.PHONY: top-cts top-loop-padding top-hold
top-cts: $(TOP)/cts.clock.rpt
top-loop-padding: $(TOP)/loop_padding.odb
top-hold: $(TOP)/hold.odb
