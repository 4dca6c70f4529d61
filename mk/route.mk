# ROUTING
# Global route with repair and antenna diodes, then fill and detailed route, at each level. The top starts
# from its hold stage. The slice abstract carries the antenna values of its pins, so the top's antenna repair
# places diodes on nets into and out of the slices where the rule needs them, like on any other net.
inputs.phase_slice/groute := $(SLICE)/hold.odb flow/common/groute.tcl flow/phase_slice/setup.tcl flow/phase_slice/route.tcl $(COMMON_FLOW) $(SLICE_SDC)
inputs.phase_slice/droute := $(SLICE)/groute.odb flow/common/droute.tcl flow/phase_slice/setup.tcl flow/phase_slice/route.tcl $(COMMON_FLOW) $(SLICE_SDC)
$(SLICE)/groute.stamp: | $(inputs.phase_slice/groute)
$(SLICE)/droute.stamp: | $(inputs.phase_slice/droute)

$(SLICE)/groute.odb: $(SLICE)/groute.stamp
	$(SLICE_ENV) IN=$(SLICE)/hold.odb $(OPENROAD) flow/common/groute.tcl > $(SLICE)/groute.log

$(SLICE)/route.odb $(SLICE)/route.def &: $(SLICE)/droute.stamp
	$(SLICE_ENV) IN=$(SLICE)/groute.odb $(OPENROAD) flow/common/droute.tcl > $(SLICE)/droute.log

# The top has stage scripts of its own: one global route with its antenna diodes, then one detailed-router call.
inputs.$(TOP_KEY)/groute := $(TOP)/hold.odb $(SLICE_VIEWS)/phase_slice.lef $(SLICE_LIBS) flow/phase_detector/groute.tcl flow/phase_detector/setup.tcl flow/phase_detector/route.tcl $(COMMON_FLOW) $(TOP_SDC)
inputs.$(TOP_KEY)/droute := $(TOP)/groute.odb $(SLICE_LIBS) flow/phase_detector/droute.tcl flow/phase_detector/setup.tcl flow/phase_detector/route.tcl $(COMMON_FLOW) $(TOP_SDC)
$(TOP)/groute.stamp: | $(inputs.$(TOP_KEY)/groute)
$(TOP)/droute.stamp: | $(inputs.$(TOP_KEY)/droute)

# Detailed routing starts only with setup at global route within 5% of the 7.5 ns period.
GROUTE_SETUP_LIMIT := -0.375
# The global route runs with -allow_congestion, so the stage fails here on any overflow in the router's last final
# congestion report or on a log without one, and detailed routing never starts from an overflowing route.
# The database is kept under another name for the diagnosis.
$(TOP)/groute.odb: $(TOP)/groute.stamp
	$(TOP_ENV) IN=$(TOP)/hold.odb $(OPENROAD) flow/phase_detector/groute.tcl > $(TOP)/groute.log
	overflow=$$(awk '/Final congestion report/ {found = 1} found && $$1 == "Total" {last = $$NF; found = 0} END {print last}' $(TOP)/groute.log); \
	if [ -z "$$overflow" ] || [ "$$overflow" != 0 ]; then \
	  mv $@ $(TOP)/groute_overflow.odb; echo "top groute: wire overflow '$$overflow', detailed routing not started"; exit 1; \
	fi
	wns=$$(sed -n 's/^groute: .* setup WNS \([-0-9.]*\) ns .*/\1/p' $(TOP)/groute.log | tail -1); \
	if [ -z "$$wns" ] || awk -v wns="$$wns" -v limit=$(GROUTE_SETUP_LIMIT) 'BEGIN {exit !(wns < limit)}'; then \
	  mv $@ $(TOP)/groute_setup.odb; echo "top groute: setup WNS '$$wns' ns below $(GROUTE_SETUP_LIMIT) ns, detailed routing not started"; exit 1; \
	fi

$(TOP)/route.odb $(TOP)/route.def &: $(TOP)/droute.stamp
	$(TOP_ENV) IN=$(TOP)/groute.odb $(OPENROAD) flow/phase_detector/droute.tcl > $(TOP)/droute.log

# EXTRACTION AND ECO
# Each level's routed database is extracted as sign-off extracts it, and its last slew, capacitance and hold misses
# are mended by an ECO on the routed layout, which writes final.odb. The final layout is extracted again for the
# views and the stage's timing report.
define extract_stage
	$(1) IN=$(2).odb SPEF_PREFIX=$(2) STAGE=$(3) $(OPENROAD) flow/common/extract.tcl > $(2)_extract.log
endef

inputs.phase_slice/route_extract := $(SLICE)/route.odb flow/common/extract.tcl $(COMMON_FLOW) $(SLICE_SDC)
inputs.phase_slice/eco := $(SLICE)/route.odb $(SLICE)/route_slow.spef flow/common/eco.tcl flow/phase_slice/setup.tcl \
  flow/phase_slice/route.tcl $(COMMON_FLOW) $(SLICE_SDC)
inputs.phase_slice/final_extract := $(SLICE)/final.odb flow/common/extract.tcl $(COMMON_FLOW) $(SLICE_SDC)
$(SLICE)/route_extract.stamp: | $(inputs.phase_slice/route_extract)
$(SLICE)/eco.stamp: | $(inputs.phase_slice/eco)
$(SLICE)/final_extract.stamp: | $(inputs.phase_slice/final_extract)

$(SLICE)/route_slow.spef: $(SLICE)/route_extract.stamp
	$(call extract_stage,$(SLICE_ENV),$(SLICE)/route,route)

$(SLICE)/final.odb $(SLICE)/final.def &: $(SLICE)/eco.stamp
	$(SLICE_ENV) IN=$(SLICE)/route.odb SPEF_PREFIX=$(SLICE)/route $(OPENROAD) flow/common/eco.tcl > $(SLICE)/eco.log

$(SLICE)/final.spef: $(SLICE)/final_extract.stamp
	$(call extract_stage,$(SLICE_ENV),$(SLICE)/final,final)

# The top's ECO runs three times, each later round on the layout of the round before and a new extraction of it.
inputs.$(TOP_KEY)/route_extract := $(TOP)/route.odb $(SLICE_LIBS) flow/common/extract.tcl $(COMMON_FLOW) $(TOP_SDC)
eco_inputs := $(SLICE_LIBS) flow/phase_detector/eco.tcl flow/phase_detector/padding_sites.tcl flow/phase_detector/padding_far.tcl \
  flow/phase_detector/loop_clock.tcl $(ECO_SETTINGS) \
  flow/phase_detector/setup.tcl flow/phase_detector/route.tcl \
  $(COMMON_FLOW) $(TOP_SDC)
inputs.$(TOP_KEY)/eco := $(TOP)/route.odb $(TOP)/route_slow.spef $(eco_inputs)
inputs.$(TOP_KEY)/eco_extract := $(TOP)/eco.odb $(SLICE_LIBS) flow/common/extract.tcl $(COMMON_FLOW) $(TOP_SDC)
inputs.$(TOP_KEY)/eco2 := $(TOP)/eco.odb $(TOP)/eco_slow.spef $(eco_inputs)
inputs.$(TOP_KEY)/eco2_extract := $(TOP)/eco2.odb $(SLICE_LIBS) flow/common/extract.tcl $(COMMON_FLOW) $(TOP_SDC)
inputs.$(TOP_KEY)/eco3 := $(TOP)/eco2.odb $(TOP)/eco2_slow.spef $(eco_inputs)
inputs.$(TOP_KEY)/final_extract := $(TOP)/final.odb $(SLICE_LIBS) flow/common/extract.tcl $(COMMON_FLOW) $(TOP_SDC)
$(TOP)/route_extract.stamp: | $(inputs.$(TOP_KEY)/route_extract)
$(TOP)/eco.stamp: | $(inputs.$(TOP_KEY)/eco)
$(TOP)/eco_extract.stamp: | $(inputs.$(TOP_KEY)/eco_extract)
$(TOP)/eco2.stamp: | $(inputs.$(TOP_KEY)/eco2)
$(TOP)/eco2_extract.stamp: | $(inputs.$(TOP_KEY)/eco2_extract)
$(TOP)/eco3.stamp: | $(inputs.$(TOP_KEY)/eco3)
$(TOP)/final_extract.stamp: | $(inputs.$(TOP_KEY)/final_extract)

$(TOP)/route_slow.spef: $(TOP)/route_extract.stamp
	$(call extract_stage,$(TOP_ENV),$(TOP)/route,route)

$(TOP)/eco.odb $(TOP)/eco.def &: $(TOP)/eco.stamp
	$(TOP_ENV) ECO_SETTINGS=$(ECO_SETTINGS) ROUND=1 IN=$(TOP)/route.odb SPEF_PREFIX=$(TOP)/route $(OPENROAD) flow/phase_detector/eco.tcl > $(TOP)/eco.log

$(TOP)/eco_slow.spef: $(TOP)/eco_extract.stamp
	$(call extract_stage,$(TOP_ENV),$(TOP)/eco,eco)

$(TOP)/eco2.odb $(TOP)/eco2.def &: $(TOP)/eco2.stamp
	$(TOP_ENV) ECO_SETTINGS=$(ECO_SETTINGS) ROUND=2 IN=$(TOP)/eco.odb SPEF_PREFIX=$(TOP)/eco $(OPENROAD) flow/phase_detector/eco.tcl > $(TOP)/eco2.log

$(TOP)/eco2_slow.spef: $(TOP)/eco2_extract.stamp
	$(call extract_stage,$(TOP_ENV),$(TOP)/eco2,eco2)

$(TOP)/eco3.odb $(TOP)/eco3.def &: $(TOP)/eco3.stamp
	$(TOP_ENV) ECO_SETTINGS=$(ECO_SETTINGS) ROUND=3 IN=$(TOP)/eco2.odb SPEF_PREFIX=$(TOP)/eco2 $(OPENROAD) flow/phase_detector/eco.tcl > $(TOP)/eco3.log

# Diodes and repeaters at the gates that the stricter antenna deck finds over the rule, on the last round's layout
inputs.$(TOP_KEY)/antenna_repair := $(TOP)/eco3.odb flow/phase_detector/antenna_repair.tcl $(ANTENNA_SETTINGS) \
  flow/phase_detector/setup.tcl flow/phase_detector/route.tcl $(SLICE_LIBS) $(COMMON_FLOW) $(TOP_SDC)
$(TOP)/antenna_repair.stamp: | $(inputs.$(TOP_KEY)/antenna_repair)

$(TOP)/final.odb $(TOP)/final.def &: $(TOP)/antenna_repair.stamp
	$(TOP_ENV) ANTENNA_SETTINGS=$(ANTENNA_SETTINGS) IN=$(TOP)/eco3.odb $(OPENROAD) flow/phase_detector/antenna_repair.tcl > $(TOP)/antenna_repair.log

$(TOP)/final.spef: $(TOP)/final_extract.stamp
	$(call extract_stage,$(TOP_ENV),$(TOP)/final,final)

# PORT NET NAMES
# The top's pins get their own names back on their nets, for the netlists that sign-off and the views write.
inputs.$(TOP_KEY)/port_names := $(TOP)/final.odb $(SLICE_LIBS) flow/phase_detector/port_names.tcl $(COMMON_FLOW)
$(TOP)/port_names.stamp: | $(inputs.$(TOP_KEY)/port_names)

$(TOP)/final_named.odb: $(TOP)/port_names.stamp
	$(TOP_ENV) IN=$(TOP)/final.odb $(OPENROAD) flow/phase_detector/port_names.tcl > $(TOP)/port_names.log

# GDS
# KLayout merges the kit's cell and SRAM layouts, and at the top the routed slice, into the routed DEF.
GDS_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef,$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

inputs.phase_slice/gds := $(SLICE)/final.def scripts/stream_gds.py
inputs.$(TOP_KEY)/gds := $(TOP)/final.def $(SLICE)/final.gds $(SLICE_VIEWS)/phase_slice.lef scripts/stream_gds.py
$(SLICE)/gds.stamp: | $(inputs.phase_slice/gds)
$(TOP)/gds.stamp: | $(inputs.$(TOP_KEY)/gds)

$(SLICE)/final.gds: $(SLICE)/gds.stamp
	$(PYTHON) scripts/stream_gds.py $(SLICE)/final.def $@ phase_slice $(GDS_LEFS) $(GDS_CELLS) > $(SLICE)/gds.log

$(TOP)/final.gds: $(TOP)/gds.stamp
	$(PYTHON) scripts/stream_gds.py $(TOP)/final.def $@ phase_detector $(GDS_LEFS),$(SLICE_VIEWS)/phase_slice.lef \
	  $(GDS_CELLS),$(SLICE)/final.gds > $(TOP)/gds.log

.PHONY: slice-groute slice-route slice-gds top-groute top-route top-gds
slice-groute: $(SLICE)/groute.odb
slice-route: $(SLICE)/final.spef
slice-gds: $(SLICE)/final.gds
top-groute: $(TOP)/groute.odb
top-route: $(TOP)/final.spef $(TOP)/final_named.odb
top-gds: $(TOP)/final.gds

# ROUTED PICTURES
.PHONY: route-pictures
route-pictures: doc/images/phase_slice_route.png

doc/images/phase_slice_route.png: $(SLICE)/final.def scripts/layout_picture.py
	mkdir -p $(@D)
	PICTURE_DEPTH=1 PNG_WIDTH=400 PNG_HEIGHT=645 $(PYTHON) scripts/layout_picture.py $< $@ $(PICTURE_LEFS)

# The README's picture of the top: outlines of the die, slices and SRAMs, the lane boundaries, and the cells that
# keep their unit's name coloured by lane, centre and loop port
LANE_PICTURE_DB ?= $(TOP)/hold.odb

doc/images/phase_detector_lanes.png: $(LANE_PICTURE_DB) scripts/lane_picture.tcl scripts/lane_picture.py
	mkdir -p $(@D) $(BUILD)/pictures
	IN=$(LANE_PICTURE_DB) OUT=$(BUILD)/pictures/phase_detector_lanes.csv $(OPENROAD) scripts/lane_picture.tcl \
	  > $(BUILD)/pictures/phase_detector_lanes.log
	$(PYTHON) scripts/lane_picture.py $(BUILD)/pictures/phase_detector_lanes.csv $@ 800 420

.PHONY: lane-picture
lane-picture: doc/images/phase_detector_lanes.png
