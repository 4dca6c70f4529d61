# RELEASE 1.5 OWN CHECKS
# Each own check of the top runs again on release 1.5's top, in the make of that layout, so that every input that
# follows the top's folder comes from the new run. Results go to folders of their own, so release 1.4's stay as
# they are. The slice is unchanged, and its own checks are release 1.4's steps.
ECO_CHECKS := $(BUILD)/checks_eco1
ECO_SIGNOFF := $(SIGNOFF_OUT)/phase_detector_eco1
ECO_SCAN_SHIFT := $(BUILD)/scan_shift_eco1
ECO_HANDOFF := $(BUILD)/handoff_eco1

.PHONY: eco1-targets eco1-hold-table eco1-flat-timing eco1-loop-window-placed eco1-loop-window eco1-scan-shift \
  eco1-top-cts eco1-top-clock eco1-handoff
eco1-targets: $(ECO_SRC)/applied
	+$(ECO_LAYOUT_MAKE) targets TARGETS_OUT=$(ECO_CHECKS)

eco1-hold-table: $(ECO_SRC)/applied
	+$(ECO_LAYOUT_MAKE) hold-table CHECKS=$(ECO_CHECKS)

# Both read the netlist and SPEF that release 1.5's sign-off wrote, beside the four routed slices
eco1-flat-timing: $(ECO_SRC)/applied
	+$(ECO_LAYOUT_MAKE) flat-timing CHECKS=$(ECO_CHECKS) FLAT_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
	  FLAT_TOP_PARASITICS=$(ECO_SIGNOFF)/parasitics

eco1-loop-window: $(ECO_SRC)/applied
	+$(ECO_LAYOUT_MAKE) loop-window CHECKS=$(ECO_CHECKS) LOOP_WINDOW_PARASITICS=$(ECO_SIGNOFF)/parasitics

eco1-loop-window-placed: $(ECO_SRC)/applied
	+$(ECO_LAYOUT_MAKE) loop-window-placed CHECKS=$(ECO_CHECKS)

eco1-scan-shift: $(ECO_SRC)/applied
	+$(ECO_LAYOUT_MAKE) scan-shift SCAN_SHIFT=$(ECO_SCAN_SHIFT)

eco1-top-cts: $(ECO_SRC)/applied
	+$(ECO_LAYOUT_MAKE) top-cts

eco1-top-clock: $(ECO_SRC)/applied
	+$(ECO_LAYOUT_MAKE) top-clock CHECKS=$(ECO_CHECKS)

# Release 1.5's hand-off holds the slice as before and the new top, with the views, SDCs and read-back of make
# handoff and the hold table of the new top. make handoff keeps building release 1.4's folder.
eco1-handoff: $(ECO_SRC)/applied
	+$(ECO_LAYOUT_MAKE) handoff HANDOFF=$(ECO_HANDOFF) CHECKS=$(ECO_CHECKS)

# SIGN-OFF STEPS
# make signoff runs these after release 1.4's steps. Release 1.5's sign-off reads the slice's report, and it
# follows the top's sign-off in the order of the step list, like the checks that read its netlist and SPEF.
ECO_CHECK_STEPS := eco1-targets eco1-hold-table eco1-flat-timing eco1-loop-window-placed eco1-loop-window \
  eco1-scan-shift eco1-fourstate eco1-top-cts eco1-top-clock eco1-handoff
ECO_SIGNOFF_STEPS := eco1-build eco1-signoff $(ECO_CHECK_STEPS)

signoff-step-eco1-build: signoff-step-top-build
	+@$(call signoff_step,eco1-build,$(SIGNOFF_MAKE) eco1-layout)

signoff-step-eco1-signoff: signoff-step-eco1-build
	@$(call signoff_step,eco1-signoff,signoff run signoff/phase_detector_eco1.toml -j $(THREADS) --out $(ECO_SIGNOFF))

$(addprefix signoff-step-,$(ECO_CHECK_STEPS)): signoff-step-%: signoff-step-eco1-build
	+@$(call signoff_step,$*,$(SIGNOFF_MAKE) $*)
