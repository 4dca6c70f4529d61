# ECO 1 OWN CHECKS
# Each own check of the top runs again on the ECO's layout, through the variables of its own target and with its
# results in folders of their own, so that release 1.4's results stay as they are. The slice is unchanged and is
# read as before.
ECO_CHECKS := $(BUILD)/checks_eco1
ECO_SIGNOFF := $(SIGNOFF_OUT)/phase_detector_eco1
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# FLOORPLAN AND SCAN TARGETS
# The ECO keeps release 1.4's floorplan and placement, so the floorplan figures and the nets across the lanes at
# placement are read from release 1.4's databases. The checks of the placed top (macros and their keep-outs, pin
# sides, registers by lane, the loop port, scan chains and routing layers) read the ECO's final database.
.PHONY: eco1-targets
eco1-targets:
	$(ECO_MAKE) targets TARGETS_OUT=$(ECO_CHECKS) TOP_LAYOUT=$(ECO_TOP)/final.odb TOP_STAGE='the ECO layout'

# HOLD TABLE
# The ECO's hold repair names its cells with a prefix of its own, so the table also counts them alone by cause.
ECO_HOLD_PREFIX ?= eco1_hold_

.PHONY: eco1-hold-table
eco1-hold-table:
	$(ECO_MAKE) hold-table CHECKS=$(ECO_CHECKS) HOLD_TABLE_TOP_DB=$(ECO_TOP)/final.odb \
	  HOLD_TABLE_NEW_PREFIX=$(ECO_HOLD_PREFIX)

# FLAT TIMING AND LOOP-PORT WINDOW
# Both read the netlist and SPEF that the ECO's sign-off wrote, beside the four routed slices.
.PHONY: eco1-flat-timing eco1-loop-window
eco1-flat-timing:
	$(ECO_MAKE) flat-timing CHECKS=$(ECO_CHECKS) FLAT_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
	  FLAT_TOP_PARASITICS=$(ECO_SIGNOFF)/parasitics

eco1-loop-window:
	$(ECO_MAKE) loop-window CHECKS=$(ECO_CHECKS) LOOP_WINDOW_DB=$(ECO_TOP)/final.odb \
	  LOOP_WINDOW_PARASITICS=$(ECO_SIGNOFF)/parasitics

# TOP CLOCK REPORT
# The ECO stage lists the leaf nets that gained a sink, and the report measures every sink of each at both
# corners in both modes. A list that is missing or empty fails, and so does a line in it that names no net.
ECO_CLOCK_NETS := $(ECO_TOP)/eco_clock_nets.txt

.PHONY: eco1-top-clock
eco1-top-clock:
	@grep -qs '[^[:space:]]' $(ECO_CLOCK_NETS) || { echo "eco1-top-clock: no clock net listed in $(ECO_CLOCK_NETS)"; exit 1; }
	$(ECO_MAKE) top-clock CHECKS=$(ECO_CHECKS) CLOCK_TOP_DB=$(ECO_TOP)/final.odb CLOCK_TOP_PARASITICS=$(ECO_TOP)/final \
	  CLOCK_TOP_NETS=$(ECO_CLOCK_NETS)
	@for mode in func shift; do for corner in slow fast; do \
	  grep -Eq "^$$mode $$corner: clock nets listed ([0-9]+), measured \1," $(ECO_CHECKS)/clock_phase_detector.rpt \
	    || { echo "eco1-top-clock: the listed clock nets were not all measured in $$mode $$corner"; exit 1; }; \
	done; done

# SCAN SHIFT
# The ECO's flops join the chains on its final database, so the top's netlist comes from there, with the clock
# tree's buffers taken out for the zero-delay simulation. The slice's comes from its placed database, as in
# make scan-shift.
ECO_SCAN_SHIFT := $(BUILD)/scan_shift_eco1

$(ECO_SCAN_SHIFT)/phase_detector_eco1.v: $(ECO_TOP)/final_named.odb tests/scan_shift/write_netlist.tcl
	mkdir -p $(@D)
	IDEAL_CLOCKS=1 IN=$< NETLIST=$@ $(OPENROAD) tests/scan_shift/write_netlist.tcl \
	  > $(ECO_SCAN_SHIFT)/phase_detector_eco1_netlist.log

.PHONY: eco1-scan-shift
eco1-scan-shift: $(ECO_SCAN_SHIFT)/phase_detector_eco1.v
	$(ECO_MAKE) scan-shift SCAN_SHIFT=$(ECO_SCAN_SHIFT) SCAN_SHIFT_TOP=$(ECO_SCAN_SHIFT)/phase_detector_eco1.v

# HAND-OFF
# Release 1.5's hand-off holds the slice as before and the ECO's top, with the views, SDCs and read-back of make
# handoff and the hold table of the ECO's layout. make handoff keeps building release 1.4's folder.
ECO_HANDOFF := $(BUILD)/handoff_eco1

.PHONY: eco1-handoff
eco1-handoff:
	$(ECO_MAKE) handoff HANDOFF=$(ECO_HANDOFF) HANDOFF_TOP=$(ECO_TOP) CHECKS=$(ECO_CHECKS) \
	  HOLD_TABLE_TOP_DB=$(ECO_TOP)/final.odb HOLD_TABLE_NEW_PREFIX=$(ECO_HOLD_PREFIX)

# SIGN-OFF STEPS
# make signoff runs these after release 1.4's steps. The ECO's sign-off reads the slice's report, and it follows
# the top's sign-off in the order of the step list, like the checks that read its netlist and SPEF.
ECO_CHECK_STEPS := eco1-targets eco1-hold-table eco1-flat-timing eco1-loop-window eco1-top-clock eco1-scan-shift \
  eco1-handoff
ECO_SIGNOFF_STEPS := eco1-build eco1-signoff $(ECO_CHECK_STEPS)

signoff-step-eco1-build: signoff-step-top-build
	+@$(call signoff_step,eco1-build,$(SIGNOFF_MAKE) eco1-layout)

signoff-step-eco1-signoff: signoff-step-eco1-build
	@$(call signoff_step,eco1-signoff,signoff run signoff/phase_detector_eco1.toml -j $(THREADS) --out $(ECO_SIGNOFF))

$(addprefix signoff-step-,$(ECO_CHECK_STEPS)): signoff-step-%: signoff-step-eco1-build
	+@$(call signoff_step,$*,$(SIGNOFF_MAKE) $*)
