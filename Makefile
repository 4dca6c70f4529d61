SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
# No file is intermediate, so every stage output is kept and judged like any other target. An empty .SECONDARY
# marks every file intermediate in GNU Make 4.4.
.NOTINTERMEDIATE:

BUILD := build
THREADS ?= 4
PYTHON := $(PYTHON_EXE)
KIT := $(PDK_ROOT)/ihp-sg13g2
KIT_REF := $(KIT)/libs.ref
OPENROAD := openroad -exit -no_init -threads $(THREADS)
# Extraction reads the RC rules of the installed flow's IHP platform.
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: FORCE

# TURNED SRAM TRIAL
TRIAL := $(BUILD)/sram_trial
TRIAL_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef,$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
TRIAL_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
inputs.sram_trial/layout := flow/sram_trial/trial.tcl flow/common/kit.tcl scripts/stream_gds.py

$(TRIAL)/%/sram_trial.gds: $(TRIAL)/layout.stamp
	mkdir -p $(@D)
	OUT=$(@D) ORIENT=$* $(OPENROAD) flow/sram_trial/trial.tcl > $(@D)/layout.log
	$(PYTHON) scripts/stream_gds.py $(@D)/sram_trial.def $@ sram_trial $(TRIAL_LEFS) $(TRIAL_GDS) >> $(@D)/layout.log

# The kit's deck exits nonzero on any marker, so its report is judged by drc_summary.py.
$(TRIAL)/%/drc.lyrdb: $(TRIAL)/%/sram_trial.gds
	rm -rf $(@D)/drc
	cd $(@D) && $(PYTHON) $(KIT)/libs.tech/klayout/tech/drc/run_drc.py --path=sram_trial.gds --topcell=sram_trial \
	  --run_dir=drc --mp=$(THREADS) --density_thr=$(THREADS) > drc.log 2>&1 || true
	cp $(@D)/drc/sram_trial_sram_trial_full.lyrdb $@

.PHONY: drc-trial
drc-trial: $(TRIAL)/R90/drc.lyrdb $(TRIAL)/R0/drc.lyrdb
	$(PYTHON) scripts/drc_summary.py $(TRIAL)/R90/drc.lyrdb $(TRIAL)/R0/drc.lyrdb | tee $(TRIAL)/summary.txt

# LEVELS
RTL_COMMON := $(wildcard rtl/pkg/*.sv) $(wildcard rtl/wrappers/*.sv)
SLICE_RTL ?= $(RTL_COMMON) $(wildcard rtl/slice/*.sv)
TOP_RTL ?= $(SLICE_RTL) $(wildcard rtl/top/*.sv)
COMMON_FLOW := flow/common/kit.tcl flow/common/load.tcl flow/common/rc.tcl flow/common/report.tcl

# SLICE
SLICE := $(BUILD)/phase_slice
SLICE_SDC := constraints/phase_slice.func.sdc
SLICE_ENV := LEVEL=phase_slice OUT=$(SLICE) SDC=$(SLICE_SDC)

inputs.phase_slice/synth := flow/common/synth.tcl flow/common/abc.script $(SLICE_RTL)
inputs.phase_slice/floorplan := $(SLICE)/synth.v flow/phase_slice/floorplan.tcl flow/phase_slice/setup.tcl \
  flow/common/tracks.tcl flow/common/scan_swap.tcl $(COMMON_FLOW) $(SLICE_SDC)
inputs.phase_slice/pdn := $(SLICE)/floorplan.odb flow/phase_slice/pdn.tcl $(COMMON_FLOW) $(SLICE_SDC)
inputs.phase_slice/place := $(SLICE)/pdn.odb flow/phase_slice/place.tcl flow/phase_slice/setup.tcl \
  flow/common/scan.tcl flow/common/scan_stitch.tcl $(COMMON_FLOW) $(SLICE_SDC)

$(SLICE)/synth.stamp: | $(inputs.phase_slice/synth)
$(SLICE)/floorplan.stamp: | $(inputs.phase_slice/floorplan)
$(SLICE)/pdn.stamp: | $(inputs.phase_slice/pdn)
$(SLICE)/place.stamp: | $(inputs.phase_slice/place)

$(SLICE)/synth.v: $(SLICE)/synth.stamp
	TOP=phase_slice OUT=$(SLICE) RTL="$(SLICE_RTL)" BLACKBOX="" PERIOD_NS=7.5 ABC_SCRIPT=flow/common/abc.script \
	  yosys -c flow/common/synth.tcl > $(SLICE)/synth.log

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	$(SLICE_ENV) NETLIST=$(SLICE)/synth.v $(OPENROAD) flow/phase_slice/floorplan.tcl > $(SLICE)/floorplan.log

$(SLICE)/pdn.odb: $(SLICE)/pdn.stamp
	$(SLICE_ENV) IN=$(SLICE)/floorplan.odb $(OPENROAD) flow/phase_slice/pdn.tcl > $(SLICE)/pdn.log

$(SLICE)/place.odb: $(SLICE)/place.stamp
	$(SLICE_ENV) IN=$(SLICE)/pdn.odb $(OPENROAD) flow/phase_slice/place.tcl > $(SLICE)/place.log

# The slice's abstract and timing views for the top are written by mk/handoff.mk into this folder.
SLICE_VIEWS := $(SLICE)/views

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-views
slice-views: $(SLICE_VIEWS)/phase_slice.lef
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-pdn: $(SLICE)/pdn.odb
slice-place: $(SLICE)/place.odb

# TOP
TOP := $(BUILD)/phase_detector
# Stamps are keyed by the stage folder under the build folder, so another run of the top gets stamps of its own.
TOP_KEY := $(patsubst $(BUILD)/%,%,$(TOP))
TOP_SDC := constraints/phase_detector.func.sdc

inputs.$(TOP_KEY)/synth := flow/common/synth.tcl flow/common/abc.script $(TOP_RTL)
$(TOP)/synth.stamp: | $(inputs.$(TOP_KEY)/synth)

$(TOP)/synth.v: $(TOP)/synth.stamp
	TOP=phase_detector OUT=$(TOP) RTL="$(TOP_RTL)" BLACKBOX="phase_slice" KEEP_REGISTERS="u_lane*.u_station.bus_*" SEPARATE_MODULES="engine_arithmetic engine_multiplier" PERIOD_NS=7.5 ABC_SCRIPT=flow/common/abc.script \
	  yosys -c flow/common/synth.tcl > $(TOP)/synth.log

TOP_ENV := LEVEL=phase_detector OUT=$(TOP) SDC=$(TOP_SDC) MACRO_LEFS=$(SLICE_VIEWS)/phase_slice.lef \
  MACRO_LIBS_SLOW=$(SLICE_VIEWS)/phase_slice_slow.lib MACRO_LIBS_FAST=$(SLICE_VIEWS)/phase_slice_fast.lib

inputs.$(TOP_KEY)/floorplan := $(TOP)/synth.v $(SLICE_VIEWS)/phase_slice.lef flow/phase_detector/floorplan.tcl \
  flow/phase_detector/setup.tcl flow/common/tracks.tcl flow/common/scan_swap.tcl $(COMMON_FLOW) $(TOP_SDC)
inputs.$(TOP_KEY)/pdn := $(TOP)/floorplan.odb flow/phase_detector/pdn.tcl $(COMMON_FLOW) $(TOP_SDC)
SLICE_LIBS := $(SLICE_VIEWS)/phase_slice_slow.lib $(SLICE_VIEWS)/phase_slice_fast.lib
inputs.$(TOP_KEY)/place := $(TOP)/pdn.odb $(SLICE_LIBS) flow/phase_detector/place.tcl flow/phase_detector/setup.tcl \
  flow/phase_detector/tie_share.tcl flow/phase_detector/pin_order.tcl \
  flow/common/scan.tcl flow/common/scan_stitch.tcl $(COMMON_FLOW) $(TOP_SDC)

$(TOP)/floorplan.stamp: | $(inputs.$(TOP_KEY)/floorplan)
$(TOP)/pdn.stamp: | $(inputs.$(TOP_KEY)/pdn)
$(TOP)/place.stamp: | $(inputs.$(TOP_KEY)/place)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(TOP_ENV) NETLIST=$(TOP)/synth.v $(OPENROAD) flow/phase_detector/floorplan.tcl > $(TOP)/floorplan.log

$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(TOP_ENV) IN=$(TOP)/floorplan.odb $(OPENROAD) flow/phase_detector/pdn.tcl > $(TOP)/pdn.log

$(TOP)/place.odb: $(TOP)/place.stamp
	$(TOP_ENV) IN=$(TOP)/pdn.odb $(OPENROAD) flow/phase_detector/place.tcl > $(TOP)/place.log

.PHONY: top-synth top-floorplan top-pdn top-place
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb

# CI
# Every landing runs the function checks of both levels and of release 1.5's patched top, the slice and both
# releases' tops through placement with the slice's legality checks, early sign-off runs, the floorplan targets
# and the four-state simulations. Four steps run at a time, each on THREADS threads, and every step keeps going past another's
# failure; the make fails if any step did.
CI_OUT := $(BUILD)/ci
CI_JOBS := 4
CI_FUNCTION := ci-function-phase_slice ci-function-phase_detector ci-function-phase_detector_eco1
# The function steps of the top and the ECO are the longest, so they go first. The four-state runs, about four
# minutes each on one thread, take the next free places once their netlists exist.
CI_STEPS := ci-function-phase_detector ci-function-phase_detector_eco1 ci-fourstate ci-eco1-fourstate \
  ci-place-check ci-early-phase_slice ci-early-phase_detector ci-early-phase_detector_eco1 ci-targets ci-eco1-targets \
  ci-function-phase_slice

# Wall time of a step, printed when its shell ends
CI_TIMED = mkdir -p $(CI_OUT); start=$$(date +%s); trap 'echo "$@: $$(( $$(date +%s) - start )) s"' EXIT;

# The ECO's patched copy is made before the steps start, since a step that waited for it would lose its place to
# the slice's function step, and the ECO's function step is as long as the top's. A step that needs the copy fails
# when it is missing.
.PHONY: ci ci-slice-flow ci-top-flow ci-eco-synth ci-eco1-top-flow $(CI_STEPS)
ci:
	@$(CI_TIMED) failed=0; \
	$(MAKE) --no-print-directory eco-source || failed=1; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(CI_STEPS) SLICE_VIEW_STAGE=place || failed=1; \
	[ $$failed -eq 0 ]

$(CI_FUNCTION): ci-function-%:
	@$(CI_TIMED) signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/signoff_$* \
	  2>&1 | tee $(CI_OUT)/function_$*.log

# The slice's views are made here, before both tops' flows read them side by side.
ci-slice-flow:
	@$(CI_TIMED) $(MAKE) --no-print-directory slice-place slice-views

ci-top-flow: ci-slice-flow
	@$(CI_TIMED) $(MAKE) --no-print-directory top-place

# Timing checks in both modes, macros and supply pins of the placed slice, then every SDC warning
# of an object that matched nothing in the flow's and the checks' logs
ci-place-check: ci-slice-flow
	@$(CI_TIMED) failed=0; \
	$(SLICE_ENV) IN=$(SLICE)/place.odb $(OPENROAD) scripts/check_place.tcl 2>&1 | tee $(CI_OUT)/place_func.log || failed=1; \
	$(SLICE_ENV) SDC=constraints/phase_slice.shift.sdc TIMING_ONLY=1 IN=$(SLICE)/place.odb $(OPENROAD) scripts/check_place.tcl \
	  2>&1 | tee $(CI_OUT)/place_shift.log || failed=1; \
	status=0; grep -H 'STA-[0-9]*.*not found' $(SLICE)/floorplan.log $(SLICE)/pdn.log $(SLICE)/place.log \
	  $(CI_OUT)/place_func.log $(CI_OUT)/place_shift.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "ci-place-check: SDC objects that match nothing, or a missing log"; failed=1; fi; \
	[ $$failed -eq 0 ]

ci-early-phase_slice: ci-slice-flow
	@$(CI_TIMED) signoff run signoff/phase_slice.toml --early $(SLICE)/place.odb -j $(THREADS) \
	  --out $(CI_OUT)/early_phase_slice 2>&1 | tee $(CI_OUT)/early_phase_slice.log

ci-early-phase_detector: ci-top-flow
	@$(CI_TIMED) signoff run signoff/phase_detector.toml --early $(TOP)/place.odb -j $(THREADS) \
	  --out $(CI_OUT)/early_phase_detector 2>&1 | tee $(CI_OUT)/early_phase_detector.log

ci-targets: ci-slice-flow ci-top-flow
	@$(CI_TIMED) $(MAKE) --no-print-directory targets TARGETS_OUT=$(CI_OUT)

# Floorplan and scan targets of both levels and the block, then the nets across the centre line and the lane
# boundaries of the placed top. Both read the floorplan and placement databases, which make signoff builds too.
TARGETS_OUT ?= $(BUILD)/checks
.PHONY: targets
targets:
	mkdir -p $(TARGETS_OUT)
	failed=0; \
	BUILD=$(BUILD) TOP_FOLDER=$(TOP) $(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(TARGETS_OUT)/targets.log || failed=1; \
	BUILD=$(BUILD) TOP_FOLDER=$(TOP) $(OPENROAD) scripts/check_crossings.tcl 2>&1 | tee $(TARGETS_OUT)/crossings.log || failed=1; \
	[ $$failed -eq 0 ]

# After the flow, which builds both netlists, so that two makes never write one file
ci-fourstate: ci-top-flow
	@$(CI_TIMED) $(MAKE) --no-print-directory fourstate

# RELEASE 1.5
# Release 1.5's top is placed in the make of its own layout, from the patched synthesis, and judged like the
# base top: sign-off's early checks on its placed database and the floorplan and scan targets.
ci-eco-synth:
	@$(CI_TIMED) $(MAKE) --no-print-directory eco-synth

ci-eco1-top-flow: ci-eco-synth ci-slice-flow
	@$(CI_TIMED) $(MAKE) --no-print-directory eco1-place

ci-early-phase_detector_eco1: ci-eco1-top-flow
	@$(CI_TIMED) signoff run signoff/phase_detector_eco1.toml --early $(ECO_TOP)/place.odb -j $(THREADS) \
	  --out $(CI_OUT)/early_phase_detector_eco1 2>&1 | tee $(CI_OUT)/early_phase_detector_eco1.log

ci-eco1-targets: ci-eco1-top-flow
	@$(CI_TIMED) $(MAKE) --no-print-directory eco1-targets ECO_CHECKS=$(CI_OUT)/eco1

ci-eco1-fourstate: ci-eco-synth ci-slice-flow
	@$(CI_TIMED) $(MAKE) --no-print-directory eco1-fourstate

# FOUR-STATE SIMULATION
# Icarus runs the synthesized netlists of both levels on the kit's cell and SRAM models, so every flop and
# SRAM word stays unknown until reset acts. The netlists carry no scan flops yet, so scan_out is tied low.
FOURSTATE := $(BUILD)/fourstate
FOURSTATE_NETLISTS ?= $(TOP)/synth.v $(SLICE)/synth.v
FOURSTATE_TB ?= tests/fourstate/fourstate_tb.sv
FOURSTATE_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(wildcard $(KIT_REF)/sg13g2_sram/verilog/*.v)

# Folder, then netlists. Icarus skips the cells' specify blocks and says so once a path, so those lines stay
# out of the console.
define fourstate_run
	mkdir -p $(1)
	iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o $(1)/fourstate.vvp $(2) $(FOURSTATE_MODELS) \
	  $(FOURSTATE_TB) > $(1)/compile.log 2>&1 \
	  || { grep -v 'ifnone with an edge-sensitive path' $(1)/compile.log; echo "fourstate: Icarus cannot build the netlists"; echo "0 passed, 1 failed"; false; }
	vvp -n $(1)/fourstate.vvp 2>&1 | tee $(1)/run.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(1)/run.log
endef

.PHONY: fourstate
fourstate: $(TOP)/synth.v $(SLICE)/synth.v
	$(call fourstate_run,$(FOURSTATE),$(FOURSTATE_NETLISTS))

# LAYOUT PICTURES
# Pictures of the placed slice, drawn by KLayout from a DEF of its placed database. The top's picture is the
# lane picture (make lane-picture).
PICTURE_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

.PHONY: pictures
pictures: doc/images/phase_slice_place.png

$(BUILD)/pictures/%_place.def: $(BUILD)/%/place.odb scripts/write_def.tcl
	mkdir -p $(@D)
	IN=$< DEF=$@ $(OPENROAD) scripts/write_def.tcl > $(@D)/$*_def.log

doc/images/phase_slice_place.png: $(BUILD)/pictures/phase_slice_place.def scripts/layout_picture.py
	mkdir -p $(@D)
	PNG_WIDTH=400 PNG_HEIGHT=645 $(PYTHON) scripts/layout_picture.py $< $@ $(PICTURE_LEFS)

# SLICE CLOCK TREE
SLICE_SHIFT_SDC := constraints/phase_slice.shift.sdc
inputs.phase_slice/cts := $(SLICE)/place.odb flow/phase_slice/clock.tcl flow/phase_slice/setup.tcl $(COMMON_FLOW) $(SLICE_SDC)
$(SLICE)/cts.stamp: | $(inputs.phase_slice/cts)

$(SLICE)/cts.odb: $(SLICE)/cts.stamp
	$(SLICE_ENV) IN=$(SLICE)/place.odb $(OPENROAD) flow/phase_slice/clock.tcl > $(SLICE)/cts.log

# Insertion, skew and SRAM lead in both modes, one corner a session; fails on a missed limit
inputs.phase_slice/cts_report := $(SLICE)/cts.odb scripts/clock_report.tcl scripts/clock_load.tcl $(COMMON_FLOW) $(SLICE_SDC) $(SLICE_SHIFT_SDC)
$(SLICE)/cts_report.stamp: | $(inputs.phase_slice/cts_report)

$(SLICE)/cts.clock.rpt: $(SLICE)/cts_report.stamp
	rm -f $@.part; failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  $(SLICE_ENV) SDC=constraints/phase_slice.$$mode.sdc MODE=$$mode CORNERS=$$corner IN=$(SLICE)/cts.odb \
	    $(OPENROAD) scripts/clock_report.tcl > $(SLICE)/clock_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep "^$$mode " $(SLICE)/clock_$${mode}_$$corner.log >> $@.part || failed=1; \
	done; done; \
	cat $@.part; [ $$failed -eq 0 ]
	mv $@.part $@

.PHONY: slice-cts
slice-cts: $(SLICE)/cts.clock.rpt

# SLICE HOLD REPAIR
# Functional hold with scan_en free first, then a shift-mode pass in a session of its own
inputs.phase_slice/hold := $(SLICE)/cts.odb flow/phase_slice/hold.tcl flow/phase_slice/hold_shift.tcl flow/phase_slice/setup.tcl \
  $(COMMON_FLOW) $(SLICE_SDC) $(SLICE_SHIFT_SDC)
$(SLICE)/hold.stamp: | $(inputs.phase_slice/hold)

$(SLICE)/hold.odb: $(SLICE)/hold.stamp
	$(SLICE_ENV) IN=$(SLICE)/cts.odb HOLD_OUT=$(SLICE)/hold_func.odb $(OPENROAD) flow/phase_slice/hold.tcl > $(SLICE)/hold.log
	$(SLICE_ENV) SDC=$(SLICE_SHIFT_SDC) IN=$(SLICE)/hold_func.odb $(OPENROAD) flow/phase_slice/hold_shift.tcl > $(SLICE)/hold_shift.log

.PHONY: slice-hold
slice-hold: $(SLICE)/hold.odb

# SCAN SHIFT SIMULATION
# Icarus shifts a pattern through every chain of each placed netlist on the kit's cell and SRAM models, in
# shift mode with every clock from scan_clk. The top runs with the slice netlist in place of its black box,
# so its chains 0 to 15 run through the slice ports and their own flops. trace_chains.py counts the flops
# of each chain from the netlist, and the testbench measures the length from the first pattern bit's arrival.
SCAN_SHIFT := $(BUILD)/scan_shift
SCAN_SHIFT_SLICE ?= $(SCAN_SHIFT)/phase_slice.v
SCAN_SHIFT_TOP ?= $(SCAN_SHIFT)/phase_detector.v
SCAN_SHIFT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(wildcard $(KIT_REF)/sg13g2_sram/verilog/*.v)

$(SCAN_SHIFT)/phase_slice.v: $(SLICE)/place.odb tests/scan_shift/write_netlist.tcl
	mkdir -p $(@D)
	IN=$< NETLIST=$@ $(OPENROAD) tests/scan_shift/write_netlist.tcl > $(SCAN_SHIFT)/phase_slice_netlist.log

$(SCAN_SHIFT)/phase_detector.v: $(TOP)/place.odb tests/scan_shift/write_netlist.tcl
	mkdir -p $(@D)
	IN=$< NETLIST=$@ $(OPENROAD) tests/scan_shift/write_netlist.tcl > $(SCAN_SHIFT)/phase_detector_netlist.log

# One level a call: level, netlists, then any define for the testbench
scan_shift_level = \
	mkdir -p $(SCAN_SHIFT)/$(1); \
	$(PYTHON) tests/scan_shift/trace_chains.py $(1) $(SCAN_SHIFT)/$(1)/chains.svh $(2) | tee $(SCAN_SHIFT)/$(1)/trace.log \
	  && iverilog -g2012 -DFUNCTIONAL $(3) -I $(SCAN_SHIFT)/$(1) -s scan_shift_tb -o $(SCAN_SHIFT)/$(1)/scan_shift.vvp \
	    $(2) $(SCAN_SHIFT_MODELS) tests/scan_shift/scan_shift_tb.sv > $(SCAN_SHIFT)/$(1)/compile.log 2>&1 \
	  && vvp -n $(SCAN_SHIFT)/$(1)/scan_shift.vvp | tee $(SCAN_SHIFT)/$(1)/run.log \
	  && grep -Eq '^[0-9]+ passed, 0 failed$$' $(SCAN_SHIFT)/$(1)/run.log \
	  || { grep -sv 'ifnone with an edge-sensitive path' $(SCAN_SHIFT)/$(1)/compile.log || true; \
	    grep -Eqs '^[0-9]+ passed, [0-9]+ failed$$' $(SCAN_SHIFT)/$(1)/run.log || echo "0 passed, 1 failed"; \
	    echo "scan-shift: $(1) failed"; failed=1; }

.PHONY: scan-shift
scan-shift: $(SCAN_SHIFT_SLICE) $(SCAN_SHIFT_TOP) tests/scan_shift/trace_chains.py tests/scan_shift/scan_shift_tb.sv
	failed=0; \
	rm -f $(SCAN_SHIFT)/*/run.log $(SCAN_SHIFT)/*/compile.log; \
	$(call scan_shift_level,phase_slice,$(SCAN_SHIFT_SLICE),); \
	$(call scan_shift_level,phase_detector,$(SCAN_SHIFT_TOP) $(SCAN_SHIFT_SLICE),-DTOP_LEVEL); \
	[ $$failed -eq 0 ]

# STAGE FILES
# Later stages, checks and hand-off views keep their rules in mk/, one file a group.
-include $(sort $(wildcard mk/*.mk))

# CONTENT STAMPS
# A stamp holds the sha256 of a stage's inputs and changes only with their content, and each stage depends on its
# stamp alone. The inputs are order-only prerequisites of the stamp, so they are made first and their dates count
# for nothing. Under make -n or -q a stamp is taken as changed only where stamp.sh finds an input changed or still
# to be made, since a stamp that always runs would plan every stage after it. The second expansion serves this
# rule alone, so it stays last in the file.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))

.SECONDEXPANSION:
$(BUILD)/%.stamp: $$(if $$(DRY_RUN),$$(shell scripts/stamp.sh --check $$@ $$(inputs.$$*)),FORCE)
	@scripts/stamp.sh $@ $(inputs.$*)
