# VIEWS OF THE ROUTED LEVELS
# Netlists with and without supply pins, SPEF, abstract LEF and Liberty of each level, written from its final
# database by flow/common/views.tcl, one corner a session.
VIEW_CORNERS := slow fast typ
VIEWS_FLOW := flow/common/views.tcl flow/common/kit.tcl flow/common/load.tcl flow/common/rc.tcl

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
# it need not route the slice. While the Makefile still has a views rule of its own, the routed slice's views for
# the hand-off go to a folder of their own.
SLICE_VIEW_STAGE ?= final
ifdef inputs.phase_slice/views
ROUTED_SLICE_VIEWS := $(SLICE)/routed_views
inputs.phase_slice/routed_views := $(SLICE)/final.odb $(VIEWS_FLOW) $(SLICE_SDC)
$(SLICE)/routed_views.stamp: $(inputs.phase_slice/routed_views)

$(ROUTED_SLICE_VIEWS)/phase_slice.lef: $(SLICE)/routed_views.stamp
	$(call write_views,$(SLICE_ENV),$(SLICE)/final.odb,$(@D))
else
ROUTED_SLICE_VIEWS := $(SLICE_VIEWS)
SLICE_VIEW_SETTINGS := $(if $(filter place,$(SLICE_VIEW_STAGE)),PARASITICS=placement CLOCKS=ideal)
inputs.phase_slice/views := $(SLICE)/$(SLICE_VIEW_STAGE).odb $(VIEWS_FLOW) $(SLICE_SDC)
$(SLICE)/views.stamp: $(inputs.phase_slice/views)

$(SLICE_VIEWS)/phase_slice.lef: $(SLICE)/views.stamp
	$(call write_views,$(SLICE_ENV) $(SLICE_VIEW_SETTINGS),$(SLICE)/$(SLICE_VIEW_STAGE).odb,$(@D))
endif

$(call view_files,$(ROUTED_SLICE_VIEWS),phase_slice): $(ROUTED_SLICE_VIEWS)/phase_slice.lef

# The top is timed with the slice's views at each corner, typical included.
TOP_VIEWS := $(TOP)/views
TOP_SLICE_VIEWS := $(SLICE_VIEWS)/phase_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/phase_slice_$(corner).lib)
$(SLICE_VIEWS)/phase_slice_typ.lib: $(SLICE_VIEWS)/phase_slice.lef

inputs.phase_detector/views := $(TOP)/final_named.odb $(TOP_SLICE_VIEWS) $(VIEWS_FLOW) $(TOP_SDC)
$(TOP)/views.stamp: $(inputs.phase_detector/views)

$(TOP_VIEWS)/phase_detector.lef: $(TOP)/views.stamp
	$(call write_views,$(TOP_ENV) MACRO_LIBS_TYP=$(SLICE_VIEWS)/phase_slice_typ.lib,$(TOP)/final_named.odb,$(@D))

$(call view_files,$(TOP_VIEWS),phase_detector): $(TOP_VIEWS)/phase_detector.lef

.PHONY: slice-routed-views top-views
slice-routed-views: $(ROUTED_SLICE_VIEWS)/phase_slice.lef
top-views: $(TOP_VIEWS)/phase_detector.lef

# HAND-OFF
# One folder a level with its GDS, views and SDCs, and a list of their checksums. The SDCs go as committed.
HANDOFF := $(BUILD)/handoff

# Level and its views folder
define handoff_level
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/$(1).lef $(call view_files,$(2),$(1)) $(HANDOFF)/$(1)/
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/
	cd $(HANDOFF)/$(1) && sha256sum * > ../$(1).sha256
endef

$(HANDOFF)/phase_slice.sha256: $(SLICE)/final.gds $(ROUTED_SLICE_VIEWS)/phase_slice.lef constraints/phase_slice.func.sdc \
  constraints/phase_slice.shift.sdc
	$(call handoff_level,phase_slice,$(ROUTED_SLICE_VIEWS))

$(HANDOFF)/phase_detector.sha256: $(TOP)/final.gds $(TOP_VIEWS)/phase_detector.lef constraints/phase_detector.func.sdc \
  constraints/phase_detector.shift.sdc
	$(call handoff_level,phase_detector,$(TOP_VIEWS))

# The hand-off takes the routed slice's views only.
.PHONY: handoff-stage
handoff-stage:
	@[ "$(SLICE_VIEW_STAGE)" = final ] || { echo "handoff: the slice's views must come from its final database"; exit 1; }

# The hold table goes as it stands, a miss included, so its own check decides the verdict. It must hold
# rows of both levels.
.PHONY: handoff
handoff: handoff-stage $(HANDOFF)/phase_slice.sha256 $(HANDOFF)/phase_detector.sha256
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
# hand-off. Each step keeps its log and result under $(SIGNOFF_STEPS_LOG). A step runs unless a build that it
# needs failed, and the summary counts a step that did not run as failed.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_STEPS_LOG := $(BUILD)/signoff_steps
SIGNOFF_CHECKS ?= hold-table flat-timing loop-window-placed loop-window scan-shift fourstate slice-cts top-cts
SIGNOFF_STEPS := slice-build slice-signoff top-build top-signoff $(SIGNOFF_CHECKS) handoff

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
