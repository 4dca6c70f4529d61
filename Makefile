SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
THREADS ?= 4
PYTHON := $(PYTHON_EXE)
KIT := $(PDK_ROOT)/ihp-sg13g2
KIT_REF := $(KIT)/libs.ref
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: FORCE

# CONTENT STAMPS
# A stamp holds the sha256 of a stage's inputs and changes only with their content.
$(BUILD)/%.stamp: FORCE
	@scripts/stamp.sh $@ $(inputs.$*)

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

$(SLICE)/synth.stamp: $(inputs.phase_slice/synth)
$(SLICE)/floorplan.stamp: $(inputs.phase_slice/floorplan)
$(SLICE)/pdn.stamp: $(inputs.phase_slice/pdn)
$(SLICE)/place.stamp: $(inputs.phase_slice/place)

$(SLICE)/synth.v: $(SLICE)/synth.stamp
	TOP=phase_slice OUT=$(SLICE) RTL="$(SLICE_RTL)" BLACKBOX="" PERIOD_NS=7.5 ABC_SCRIPT=flow/common/abc.script \
	  yosys -c flow/common/synth.tcl > $(SLICE)/synth.log

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	$(SLICE_ENV) NETLIST=$(SLICE)/synth.v $(OPENROAD) flow/phase_slice/floorplan.tcl > $(SLICE)/floorplan.log

$(SLICE)/pdn.odb: $(SLICE)/pdn.stamp
	$(SLICE_ENV) IN=$(SLICE)/floorplan.odb $(OPENROAD) flow/phase_slice/pdn.tcl > $(SLICE)/pdn.log

$(SLICE)/place.odb: $(SLICE)/place.stamp
	$(SLICE_ENV) IN=$(SLICE)/pdn.odb $(OPENROAD) flow/phase_slice/place.tcl > $(SLICE)/place.log

# Abstract and timing views from the placed slice, one corner a session
SLICE_VIEWS := $(SLICE)/views
inputs.phase_slice/views := $(SLICE)/place.odb flow/phase_slice/abstract.tcl $(COMMON_FLOW) $(SLICE_SDC)
$(SLICE)/views.stamp: $(inputs.phase_slice/views)

$(SLICE_VIEWS)/phase_slice.lef: $(SLICE)/views.stamp
	mkdir -p $(SLICE_VIEWS)
	$(SLICE_ENV) TIMING_VIEWS=1 OUT=$(SLICE_VIEWS) IN=$(SLICE)/place.odb CORNERS=slow $(OPENROAD) flow/phase_slice/abstract.tcl > $(SLICE_VIEWS)/slow.log
	$(SLICE_ENV) TIMING_VIEWS=1 OUT=$(SLICE_VIEWS) IN=$(SLICE)/place.odb CORNERS=fast $(OPENROAD) flow/phase_slice/abstract.tcl > $(SLICE_VIEWS)/fast.log
	$(SLICE_ENV) TIMING_VIEWS=1 OUT=$(SLICE_VIEWS) IN=$(SLICE)/place.odb CORNERS=typ $(OPENROAD) flow/phase_slice/abstract.tcl > $(SLICE_VIEWS)/typ.log

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-views
slice-views: $(SLICE_VIEWS)/phase_slice.lef
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-pdn: $(SLICE)/pdn.odb
slice-place: $(SLICE)/place.odb

# TOP
TOP := $(BUILD)/phase_detector
TOP_SDC := constraints/phase_detector.func.sdc

inputs.phase_detector/synth := flow/common/synth.tcl flow/common/abc.script $(TOP_RTL)
$(TOP)/synth.stamp: $(inputs.phase_detector/synth)

$(TOP)/synth.v: $(TOP)/synth.stamp
	TOP=phase_detector OUT=$(TOP) RTL="$(TOP_RTL)" BLACKBOX="phase_slice" PERIOD_NS=7.5 ABC_SCRIPT=flow/common/abc.script \
	  yosys -c flow/common/synth.tcl > $(TOP)/synth.log

TOP_ENV := LEVEL=phase_detector OUT=$(TOP) SDC=$(TOP_SDC) MACRO_LEFS=$(SLICE_VIEWS)/phase_slice.lef \
  MACRO_LIBS_SLOW=$(SLICE_VIEWS)/phase_slice_slow.lib MACRO_LIBS_FAST=$(SLICE_VIEWS)/phase_slice_fast.lib

inputs.phase_detector/floorplan := $(TOP)/synth.v $(SLICE_VIEWS)/phase_slice.lef flow/phase_detector/floorplan.tcl \
  flow/phase_detector/setup.tcl flow/common/tracks.tcl flow/common/scan_swap.tcl $(COMMON_FLOW) $(TOP_SDC)
inputs.phase_detector/pdn := $(TOP)/floorplan.odb flow/phase_detector/pdn.tcl $(COMMON_FLOW) $(TOP_SDC)
SLICE_LIBS := $(SLICE_VIEWS)/phase_slice_slow.lib $(SLICE_VIEWS)/phase_slice_fast.lib
inputs.phase_detector/place := $(TOP)/pdn.odb $(SLICE_LIBS) flow/phase_detector/place.tcl flow/phase_detector/setup.tcl \
  flow/common/scan.tcl flow/common/scan_stitch.tcl $(COMMON_FLOW) $(TOP_SDC)

$(SLICE_LIBS): $(SLICE_VIEWS)/phase_slice.lef
$(TOP)/floorplan.stamp: $(inputs.phase_detector/floorplan)
$(TOP)/pdn.stamp: $(inputs.phase_detector/pdn)
$(TOP)/place.stamp: $(inputs.phase_detector/place)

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
