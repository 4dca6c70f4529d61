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

.PHONY: slice-synth slice-floorplan slice-pdn slice-place
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-pdn: $(SLICE)/pdn.odb
slice-place: $(SLICE)/place.odb
