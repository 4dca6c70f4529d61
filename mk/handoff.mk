# VIEWS OF THE ROUTED LEVELS
# Netlists with and without supply pins, SPEF, abstract LEF and Liberty of each level, written from its final
# database by flow/common/views.tcl, one corner a session.
VIEW_CORNERS := slow fast typ
VIEWS_FLOW := flow/common/views.tcl flow/common/antenna_pins.tcl flow/common/view_timing.tcl flow/common/kit.tcl \
  flow/common/load.tcl flow/common/rc.tcl

# Level's environment, database and folder
define write_views
	mkdir -p $(3)
	for corner in $(VIEW_CORNERS); do \
	  $(1) TIMING_VIEWS=1 IN=$(2) OUT=$(3) CORNERS=$$corner $(OPENROAD) flow/common/views.tcl > $(3)/$$corner.log \
	    || { tail -3 $(3)/$$corner.log; exit 1; }; \
	done
endef

view_files = $(addprefix $(1)/$(2),.v .pg.v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

# The top's flow reads the slice's views from $(SLICE_VIEWS), written from the routed slice. CI places the top
# against the placed slice's views (SLICE_VIEW_STAGE=place), with placement estimates and ideal clocks, so that
# it need not route the slice. One call writes every view file of a level, so they are one grouped target.
SLICE_VIEW_STAGE ?= final
SLICE_VIEW_SETTINGS := $(if $(filter place,$(SLICE_VIEW_STAGE)),PARASITICS=placement CLOCKS=ideal)
inputs.phase_slice/views := $(SLICE)/$(SLICE_VIEW_STAGE).odb $(VIEWS_FLOW) $(SLICE_SDC)
$(SLICE)/views.stamp: | $(inputs.phase_slice/views)

$(SLICE_VIEWS)/phase_slice.lef $(call view_files,$(SLICE_VIEWS),phase_slice) &: $(SLICE)/views.stamp
	$(call write_views,$(SLICE_ENV) $(SLICE_VIEW_SETTINGS),$(SLICE)/$(SLICE_VIEW_STAGE).odb,$(SLICE_VIEWS))

# The top is timed with the slice's views at each corner, typical included. Its views, SDCs and hand-off folder
# are written from the top in HANDOFF_TOP, release 1.4's top unless make eco1-handoff names the ECO's. Each stamp
# is keyed by that folder under the build folder.
HANDOFF_TOP ?= $(TOP)
HANDOFF_TOP_KEY := $(patsubst $(BUILD)/%,%,$(HANDOFF_TOP))
TOP_VIEWS := $(HANDOFF_TOP)/views
TOP_SLICE_VIEWS := $(SLICE_VIEWS)/phase_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/phase_slice_$(corner).lib)

inputs.$(HANDOFF_TOP_KEY)/views := $(HANDOFF_TOP)/final_named.odb $(TOP_SLICE_VIEWS) $(VIEWS_FLOW) $(TOP_SDC)
$(HANDOFF_TOP)/views.stamp: | $(inputs.$(HANDOFF_TOP_KEY)/views)

$(TOP_VIEWS)/phase_detector.lef $(call view_files,$(TOP_VIEWS),phase_detector) &: $(HANDOFF_TOP)/views.stamp
	$(call write_views,$(TOP_ENV) MACRO_LIBS_TYP=$(SLICE_VIEWS)/phase_slice_typ.lib,$(HANDOFF_TOP)/final_named.odb,$(TOP_VIEWS))

.PHONY: slice-routed-views top-views
slice-routed-views: $(SLICE_VIEWS)/phase_slice.lef
top-views: $(TOP_VIEWS)/phase_detector.lef

# HAND-OFF CONSTRAINTS
# Each committed SDC resolved on the level's final database with its tree built and written back by the timer, one
# mode and corner a session, since the reference registers of the port budgets and the slice's clk_adc offset in
# shift mode are measured at the corner loaded.
HANDOFF_MODES := func shift
sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/$(2).$(mode).$(corner).sdc))
SDC_FLOW := scripts/handoff_sdc.tcl flow/common/load.tcl flow/common/kit.tcl /opt/signoff/sdc.tcl

# Level, its environment, database, views folder and output folder
define write_handoff_sdc
	mkdir -p $(5)
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    $(2) IN=$(3) CORNERS=$$corner MODE=$$mode SPEF=$(4)/$(1)_$$corner.spef SDC_OUT=$(5)/$(1).$$mode.$$corner.sdc \
	      $(OPENROAD) scripts/handoff_sdc.tcl > $(5)/$${mode}_$$corner.log 2>&1 || { tail -3 $(5)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
endef

SLICE_SDC_OUT := $(SLICE)/sdc
inputs.phase_slice/sdc := $(SLICE)/final.odb $(call view_files,$(SLICE_VIEWS),phase_slice) $(SDC_FLOW) \
  constraints/phase_slice.func.sdc constraints/phase_slice.shift.sdc
$(SLICE)/sdc.stamp: | $(inputs.phase_slice/sdc)

$(call sdc_files,$(SLICE_SDC_OUT),phase_slice) &: $(SLICE)/sdc.stamp
	$(call write_handoff_sdc,phase_slice,$(SLICE_ENV),$(SLICE)/final.odb,$(SLICE_VIEWS),$(SLICE_SDC_OUT))

TOP_SDC_OUT := $(HANDOFF_TOP)/sdc
inputs.$(HANDOFF_TOP_KEY)/sdc := $(HANDOFF_TOP)/final_named.odb $(TOP_SLICE_VIEWS) $(call view_files,$(TOP_VIEWS),phase_detector) \
  $(SDC_FLOW) constraints/phase_detector.func.sdc constraints/phase_detector.shift.sdc
$(HANDOFF_TOP)/sdc.stamp: | $(inputs.$(HANDOFF_TOP_KEY)/sdc)

$(call sdc_files,$(TOP_SDC_OUT),phase_detector) &: $(HANDOFF_TOP)/sdc.stamp
	$(call write_handoff_sdc,phase_detector,$(TOP_ENV) MACRO_LIBS_TYP=$(SLICE_VIEWS)/phase_slice_typ.lib,$(HANDOFF_TOP)/final_named.odb,$(TOP_VIEWS),$(TOP_SDC_OUT))

.PHONY: handoff-sdc
handoff-sdc: $(call sdc_files,$(SLICE_SDC_OUT),phase_slice) $(call sdc_files,$(TOP_SDC_OUT),phase_detector)

# HAND-OFF
# One folder a level with its GDS, views, both netlists and SDCs, a list of which script wrote each file, and a
# list of their checksums.
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := scripts/handoff_physical.tcl scripts/handoff_timing.tcl scripts/compare_sdc_timing.tcl \
  scripts/view_against_flat.tcl tests/antenna/slice_pins.tcl flow/common/kit.tcl

# Level, its views folder, its SDC folder and its build folder
define handoff_level
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(4)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/$(1).lef $(call view_files,$(2),$(1)) $(HANDOFF)/$(1)/
	{ echo "// $(1), written by flow/common/synth.tcl"; cat $(4)/synth.v; } > $(HANDOFF)/$(1)/$(1).synth.v
	cp $(call sdc_files,$(3),$(1)) $(HANDOFF)/$(1)/
	cd $(HANDOFF)/$(1) && for file in *; do \
	  case $$file in \
	    *.gds) echo "$$file scripts/stream_gds.py" ;; \
	    *.synth.v) echo "$$file flow/common/synth.tcl" ;; \
	    *.sdc) echo "$$file scripts/handoff_sdc.tcl" ;; \
	    *) echo "$$file flow/common/views.tcl" ;; \
	  esac; \
	done > ../$(1).generators
	cd $(HANDOFF)/$(1) && sha256sum * > ../$(1).sha256
endef

$(HANDOFF)/phase_slice.sha256: $(SLICE)/final.gds $(SLICE)/synth.v $(SLICE_VIEWS)/phase_slice.lef \
  $(call sdc_files,$(SLICE_SDC_OUT),phase_slice)
	$(call handoff_level,phase_slice,$(SLICE_VIEWS),$(SLICE_SDC_OUT),$(SLICE))

$(HANDOFF)/phase_detector.sha256: $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/synth.v $(TOP_VIEWS)/phase_detector.lef \
  $(call sdc_files,$(TOP_SDC_OUT),phase_detector)
	$(call handoff_level,phase_detector,$(TOP_VIEWS),$(TOP_SDC_OUT),$(HANDOFF_TOP))

# READ-BACK
# Each view once into the tool that will use it: LEF and Liberty into OpenROAD, the netlists, SPEF and SDCs
# into OpenSTA, one session a mode and corner. A view that is not read, a pin list that differs between LEF and
# Liberty, a cell without a model, a driven net without parasitics or an SDC object that matches nothing fails
# the level. Each hand-off SDC is read in plain sta and its slacks are held within 1 ps of the committed SDC's,
# timed on the same netlist and SPEF as sign-off reads it. The slice's LEF goes through the antenna test, and its
# Liberty is timed against its flat netlist at every corner.

# Level, its folder, the LEFs and Liberty (by corner) of the levels inside it
define handoff_readback
	rm -f $@ $@.part
	failed=0; folder=$(HANDOFF)/$(1); logs=$(HANDOFF)/$(1)_readback; rm -rf $$logs; mkdir -p $$logs; \
	LEVEL=$(1) FOLDER=$$folder MACRO_LEFS="$(2)" $(foreach corner,slow typ fast,MACRO_LIBS_$(call upper,$(corner))="$(call $(3),$(corner))") \
	  $(OPENROAD) scripts/handoff_physical.tcl > $$logs/physical.log 2>&1 || failed=1; \
	for netlist in $(1).synth.v $(1).pg.v; do \
	  LEVEL=$(1) FOLDER=$$folder CORNER=slow NETLIST=$$netlist MODE=link MACRO_LIBS="$(call $(3),slow)" THREADS=$(THREADS) \
	    sta -no_init -no_splash -exit scripts/handoff_timing.tcl > $$logs/link_$$netlist.log 2>&1 || failed=1; \
	done; \
	for corner in slow typ fast; do \
	  libs=$$(case $$corner in slow) echo "$(call $(3),slow)";; typ) echo "$(call $(3),typ)";; fast) echo "$(call $(3),fast)";; esac); \
	  for mode in $(HANDOFF_MODES); do \
	    LEVEL=$(1) FOLDER=$$folder CORNER=$$corner NETLIST=$(1).v MODE=$$mode MACRO_LIBS="$$libs" THREADS=$(THREADS) \
	      sta -no_init -no_splash -exit scripts/handoff_timing.tcl > $$logs/timing_$${mode}_$$corner.log 2>&1 || failed=1; \
	    LEVEL=$(1) FOLDER=$$folder CORNER=$$corner NETLIST=$(1).v MODE=$$mode MACRO_LIBS="$$libs" MACRO_LEFS="$(2)" \
	      CONSTRAINTS=committed THREADS=$(THREADS) $(OPENROAD) scripts/handoff_timing.tcl \
	      > $$logs/timing_$${mode}_$${corner}_committed.log 2>&1 || failed=1; \
	    tclsh scripts/compare_sdc_timing.tcl $$logs/timing_$${mode}_$${corner}_committed.log \
	      $$logs/timing_$${mode}_$$corner.log > $$logs/sdc_$${mode}_$$corner.log 2>&1 || failed=1; \
	  done; \
	done; \
	$(4) \
	if grep -iH 'warning.*not found' $$logs/timing_*.log; then echo "handoff $(1): objects that match nothing"; failed=1; fi; \
	grep -h "^handoff \|^view \|^pass\|^FAIL" $$logs/*.log | tee $@.part; \
	[ $$failed -eq 0 ]
	mv $@.part $@
endef

upper = $(shell echo $(1) | tr a-z A-Z)
no_libs =
slice_handoff_lib = $(HANDOFF)/phase_slice/phase_slice_$(1).lib

# The slice's own checks: the antenna test on its LEF, and its Liberty against its flat netlist and SPEF
define slice_handoff_checks
	SLICE_LEF=$$folder/phase_slice.lef WORK=$$logs $(OPENROAD) tests/antenna/slice_pins.tcl > $$logs/antenna.log 2>&1 \
	  || failed=1; \
	for corner in slow typ fast; do \
	  CORNER=$$corner WORK=$$logs NETLIST=$$folder/phase_slice.v VIEW=$$folder/phase_slice_$$corner.lib \
	    SPEF=$$folder/phase_slice_$$corner.spef THREADS=$(THREADS) sta -no_init -no_splash -exit scripts/view_against_flat.tcl \
	    > $$logs/view_$$corner.log 2>&1 || failed=1; \
	done;
endef

$(HANDOFF)/phase_slice.readback: $(HANDOFF)/phase_slice.sha256 $(HANDOFF_CHECKS) constraints/phase_slice.func.sdc \
  constraints/phase_slice.shift.sdc
	$(call handoff_readback,phase_slice,,no_libs,$(slice_handoff_checks))

$(HANDOFF)/phase_detector.readback: $(HANDOFF)/phase_detector.sha256 $(HANDOFF)/phase_slice.readback $(HANDOFF_CHECKS) \
  constraints/phase_detector.func.sdc constraints/phase_detector.shift.sdc
	$(call handoff_readback,phase_detector,$(HANDOFF)/phase_slice/phase_slice.lef,slice_handoff_lib,)

.PHONY: handoff-slice handoff-top
handoff-slice: handoff-stage $(HANDOFF)/phase_slice.readback
handoff-top: handoff-stage $(HANDOFF)/phase_detector.readback

# The hand-off takes the routed slice's views only.
.PHONY: handoff-stage
handoff-stage:
	@[ "$(SLICE_VIEW_STAGE)" = final ] || { echo "handoff: the slice's views must come from its final database"; exit 1; }

# The hold table goes as it stands, a miss included, so its own check decides the verdict. It must hold
# rows of both levels.
.PHONY: handoff
handoff: handoff-stage $(HANDOFF)/phase_slice.readback $(HANDOFF)/phase_detector.readback
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-table || echo "handoff: the hold table shows a miss"
	cp $(CHECKS)/hold_table.csv $(CHECKS)/hold_table.txt $(HANDOFF)/
	grep -q '^phase_slice,' $(HANDOFF)/hold_table.csv
	grep -q '^phase_detector,' $(HANDOFF)/hold_table.csv
	rm -rf $(HANDOFF)/runs
	mkdir -p $(HANDOFF)/runs
	cp runs/*.rst runs/runs.csv $(HANDOFF)/runs/
	ls -l $(HANDOFF) $(HANDOFF)/phase_slice $(HANDOFF)/phase_detector

# SIGN-OFF
# Both levels to GDS, the signoff command on the slice and then on the top, the project's own checks and the
# hand-off, then the same for the ECO's top (mk/eco_checks.mk). Each step keeps its log and result under
# $(SIGNOFF_STEPS_LOG). A step runs unless a build that it needs failed, and the summary counts a step that did
# not run as failed.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_STEPS_LOG := $(BUILD)/signoff_steps
SIGNOFF_CHECKS ?= targets hold-table flat-timing loop-window-placed loop-window scan-shift fourstate slice-cts top-cts \
  slice-clock top-clock
SIGNOFF_STEPS := slice-build slice-signoff top-build top-signoff $(SIGNOFF_CHECKS) handoff $(ECO_SIGNOFF_STEPS)

SIGNOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -S

# Step name and its command
signoff_step = mkdir -p $(SIGNOFF_STEPS_LOG); rm -f $(SIGNOFF_STEPS_LOG)/$(1).result; \
  start=$$(date +%s); status=0; \
  { $(2); } 2>&1 | tee $(SIGNOFF_STEPS_LOG)/$(1).log || status=$$?; \
  echo "$$status $$(( $$(date +%s) - start ))" > $(SIGNOFF_STEPS_LOG)/$(1).result; \
  [ $$status -eq 0 ]

.PHONY: signoff $(addprefix signoff-step-,$(SIGNOFF_STEPS))
signoff:
	rm -rf $(SIGNOFF_STEPS_LOG)
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j1 $(addprefix signoff-step-,$(SIGNOFF_STEPS)) || true
	@for step in $(SIGNOFF_STEPS); do \
	  result=$(SIGNOFF_STEPS_LOG)/$$step.result; \
	  if [ -f $$result ]; then \
	    read status seconds < $$result; \
	    verdict=$$(grep -hE '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)' $(SIGNOFF_STEPS_LOG)/$$step.log | tail -1 || true); \
	    if [ $$status -eq 0 ]; then word=pass; else word=FAIL; fi; \
	    printf "%-18s %-8s %7d s  %s\n" $$step $$word $$seconds "$$verdict"; \
	  else \
	    printf "%-18s %-8s\n" $$step "not run"; \
	  fi; \
	done | tee $(SIGNOFF_STEPS_LOG)/summary.txt; \
	if grep -qv ' pass ' $(SIGNOFF_STEPS_LOG)/summary.txt; then echo "make signoff: FAIL"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-step-slice-build:
	+@$(call signoff_step,slice-build,$(SIGNOFF_MAKE) slice-route slice-gds slice-routed-views)

signoff-step-top-build: signoff-step-slice-build
	+@$(call signoff_step,top-build,$(SIGNOFF_MAKE) top-route top-gds)

signoff-step-slice-signoff: signoff-step-slice-build
	@$(call signoff_step,slice-signoff,signoff run signoff/phase_slice.toml -j $(THREADS) --out $(SIGNOFF_OUT)/phase_slice)

# The top's levels check reads the slice's report, so the slice runs first even when it fails.
signoff-step-top-signoff: signoff-step-top-build
	@$(call signoff_step,top-signoff,signoff run signoff/phase_detector.toml -j $(THREADS) --out $(SIGNOFF_OUT)/phase_detector)

$(addprefix signoff-step-,$(filter-out fourstate,$(SIGNOFF_CHECKS)) handoff): signoff-step-%: signoff-step-top-build
	+@$(call signoff_step,$*,$(SIGNOFF_MAKE) $*)

signoff-step-fourstate:
	+@$(call signoff_step,fourstate,$(SIGNOFF_MAKE) fourstate)
