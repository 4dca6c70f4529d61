# ECO 1
# The frozen design is release 1.4. Its RTL, model and testbench stay as committed, and eco/ holds the change as
# patches that are applied to a copy under the build folder. The patched top is synthesized with the committed
# script and settings, and the ECO stages work on release 1.4's final top database.
ECO := $(BUILD)/eco1
ECO_SRC := $(ECO)/src
ECO_TOP := $(ECO)/phase_detector
ECO_PATCHES := eco/rtl.patch eco/setpoint_ready_rtl.patch eco/model.patch $(wildcard eco/tb.patch) $(wildcard eco/setpoint_ready_tb.patch)

# PATCHED SOURCES
inputs.eco1/source := $(ECO_PATCHES) $(wildcard rtl/*/*.sv) $(wildcard model/*.sv) $(wildcard tb/*.sv)
$(ECO)/source.stamp: | $(inputs.eco1/source)

$(ECO_SRC)/applied: $(ECO)/source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

# PATCHED SYNTHESIS
# The patched sources are listed by the frozen ones, which exist before the copy is made, so the stamp is the
# same whether this make or the layout's make reads it.
ECO_RTL := $(patsubst %,$(ECO_SRC)/%,$(RTL_COMMON) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv))
inputs.eco1/phase_detector/synth := $(ECO_SRC)/applied flow/common/synth.tcl flow/common/abc.script \
  $(RTL_COMMON) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)

ifneq ($(TOP),$(ECO_TOP))
$(ECO_TOP)/synth.stamp: | $(inputs.eco1/phase_detector/synth)

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.stamp
	mkdir -p $(@D)
	TOP=phase_detector OUT=$(ECO_TOP) RTL="$(ECO_RTL)" BLACKBOX="phase_slice" KEEP_REGISTERS="u_lane*.u_station.bus_*" SEPARATE_MODULES="engine_arithmetic engine_multiplier" PERIOD_NS=7.5 ABC_SCRIPT=flow/common/abc.script \
	  yosys -c flow/common/synth.tcl > $(ECO_TOP)/synth.log
endif

.PHONY: eco-synth
eco-synth: $(ECO_TOP)/synth.v

# PATCHED TOP LAYOUT
# Release 1.5's top is a new run of the top's flow on the patched netlist, in the folder of the patched
# synthesis. The slice is release 1.4's. Its clock tree takes the settings of its own file.
ECO_LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP=$(ECO_TOP) TOP_RTL="$(ECO_RTL)" \
  TREE_SETTINGS=flow/phase_detector/tree_release15.tcl ECO_SETTINGS=flow/phase_detector/eco_release15.tcl \
  ANTENNA_SETTINGS=flow/phase_detector/antenna_release15.tcl

.PHONY: eco1-layout eco1-place
eco1-layout: $(ECO_SRC)/applied
	+$(ECO_LAYOUT_MAKE) top-route top-gds

eco1-place: $(ECO_SRC)/applied
	+$(ECO_LAYOUT_MAKE) top-place

# FOUR-STATE SIMULATION
# The testbench of make fourstate on the patched top's synthesized netlist with the slice's, in a folder of its
# own. ECO1_FOURSTATE_TOP=$(ECO_FINAL_NETLIST) runs it on the routed netlist instead. There its stitched chains
# end on data registers without a reset, so scan_out[19:17] read unknown in functional mode and the check fails
# on them, as it does on release 1.4's routed top.
ECO_FOURSTATE := $(ECO)/fourstate
ECO_FINAL_NETLIST := $(ECO_FOURSTATE)/phase_detector_final.v
ECO1_FOURSTATE_TOP ?= $(ECO_TOP)/synth.v
ECO1_FOURSTATE_SLICE ?= $(SLICE)/synth.v

$(ECO_FINAL_NETLIST): $(ECO_TOP)/final_named.odb tests/scan_shift/write_netlist.tcl
	mkdir -p $(@D)
	IN=$< NETLIST=$@ $(OPENROAD) tests/scan_shift/write_netlist.tcl > $(ECO_FOURSTATE)/final_netlist.log

.PHONY: eco1-fourstate
eco1-fourstate: $(ECO1_FOURSTATE_TOP) $(ECO1_FOURSTATE_SLICE)
	$(call fourstate_run,$(ECO_FOURSTATE),$(ECO1_FOURSTATE_TOP) $(ECO1_FOURSTATE_SLICE))

# PICTURE
# Release 1.5's top in the colours of the README's picture of release 1.4's top, after hold repair
doc/images/phase_detector_eco1_lanes.png: $(ECO_TOP)/hold.odb scripts/lane_picture.tcl scripts/lane_picture.py
	mkdir -p $(@D) $(ECO)/pictures
	IN=$< OUT=$(ECO)/pictures/phase_detector_lanes.csv $(OPENROAD) scripts/lane_picture.tcl \
	  > $(ECO)/pictures/phase_detector_lanes.log
	$(PYTHON) scripts/lane_picture.py $(ECO)/pictures/phase_detector_lanes.csv $@ 800 420

.PHONY: eco1-lane-picture
eco1-lane-picture: doc/images/phase_detector_eco1_lanes.png
