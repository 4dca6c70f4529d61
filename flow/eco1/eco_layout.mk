# ECO 1 LAYOUT
# The ECO's stages start from release 1.4's final top database, after its antenna stage, and its extraction.
ECO_CONES_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef,$(SLICE_VIEWS)/phase_slice.lef
ECO_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_CONES := python3 flow/eco1/cones.py
ECO_WORK := $(ECO_TOP)/cones
ECO_EQUIV = SLICE_NETLIST=$(SLICE)/synth.v GOLD=$(ECO_WORK)/old.v GATE=$(ECO_WORK)/new.v OUT=$(1) yosys -q -c flow/eco1/equiv.tcl \
  > $(1:.txt=.log) 2>&1

# CONES
# The registers whose inputs changed are the points that an equivalence check of the two synthesized netlists
# leaves unproven. Random simulation then proposes old nets for the new cones' nets, a second check keeps the
# proposals that it proves, and the check runs again without the rest until every proposal holds. The cones are
# copied from the new netlist down to those nets, registers, ports and macros.
inputs.eco1/phase_detector/cones := $(TOP)/synth.v $(ECO_TOP)/synth.v $(SLICE)/synth.v $(SLICE_VIEWS)/phase_slice.lef \
  flow/eco1/cones.py flow/eco1/equiv.tcl
$(ECO_TOP)/cones.stamp: | $(inputs.eco1/phase_detector/cones)

$(ECO_TOP)/cones.json: $(ECO_TOP)/cones.stamp
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK)
	$(ECO_CONES) normalize $(TOP)/synth.v $(ECO_CONES_LEFS) $(ECO_WORK)/old.v
	$(ECO_CONES) normalize $(ECO_TOP)/synth.v $(ECO_CONES_LEFS) $(ECO_WORK)/new.v
	$(call ECO_EQUIV,$(ECO_WORK)/unproven.txt)
	$(ECO_CONES) cones $(TOP)/synth.v $(ECO_TOP)/synth.v $(ECO_CONES_LEFS) $(ECO_WORK)/unproven.txt \
	  $(ECO_WORK)/proposed.json $(ECO_LIBERTY)
	cp $(ECO_WORK)/proposed.json.candidates $(ECO_WORK)/matches.json
	for round in 1 2 3; do \
	  $(ECO_CONES) normalize $(TOP)/synth.v $(ECO_CONES_LEFS) $(ECO_WORK)/old.v $(ECO_WORK)/matches.json old; \
	  $(ECO_CONES) normalize $(ECO_TOP)/synth.v $(ECO_CONES_LEFS) $(ECO_WORK)/new.v $(ECO_WORK)/matches.json new; \
	  $(call ECO_EQUIV,$(ECO_WORK)/matches_$$round.txt); \
	  if ! grep -q 'eco1_match_[0-9]*_gold' $(ECO_WORK)/matches_$$round.txt; then break; fi; \
	  $(ECO_CONES) prune $(ECO_WORK)/matches.json $(ECO_WORK)/matches_$$round.txt; \
	  [ $$round -lt 3 ] || { echo "eco1 cones: proposals still unproven after three checks"; exit 1; }; \
	done
	last=$$(ls $(ECO_WORK)/matches_*.txt | sort | tail -1); \
	  if [ "$$(grep -c '^  Unproven' $(ECO_WORK)/unproven.txt)" != "$$(grep -c '^  Unproven' $$last)" ]; then \
	    echo "eco1 cones: the proven matches changed which points are unproven"; exit 1; fi
	cp $(ECO_WORK)/matches.json $@.candidates
	$(ECO_CONES) cones $(TOP)/synth.v $(ECO_TOP)/synth.v $(ECO_CONES_LEFS) $(ECO_WORK)/unproven.txt $@ - \
	  $$(ls $(ECO_WORK)/matches_*.txt | sort | tail -1) | tee $(ECO_TOP)/cones.log

# PATCH, HOLD AND ROUTE
ECO_ENV := $(TOP_ENV) OUT=$(ECO_TOP)
inputs.eco1/phase_detector/patch := $(TOP)/final.odb $(TOP)/final_slow.spef $(TOP)/final_fast.spef $(ECO_TOP)/cones.json \
  flow/eco1/patch.tcl flow/eco1/common.tcl flow/phase_detector/setup.tcl $(SLICE_LIBS) $(COMMON_FLOW) $(TOP_SDC)
inputs.eco1/phase_detector/route := $(ECO_TOP)/eco1_patch.odb flow/eco1/route.tcl flow/eco1/common.tcl flow/phase_detector/setup.tcl \
  flow/phase_detector/route.tcl $(SLICE_LIBS) $(COMMON_FLOW) $(TOP_SDC)
$(ECO_TOP)/patch.stamp: | $(inputs.eco1/phase_detector/patch)
$(ECO_TOP)/route.stamp: | $(inputs.eco1/phase_detector/route)

$(ECO_TOP)/eco1_patch.odb $(ECO_TOP)/eco1_touched_nets.txt $(ECO_TOP)/eco_clock_nets.txt &: $(ECO_TOP)/patch.stamp
	$(ECO_ENV) IN=$(TOP)/final.odb SPEF_PREFIX=$(TOP)/final CONES=$(ECO_TOP)/cones.json \
	  $(OPENROAD) flow/eco1/patch.tcl > $(ECO_TOP)/patch.log

$(ECO_TOP)/eco1_route.odb $(ECO_TOP)/eco1_route.def &: $(ECO_TOP)/route.stamp
	$(ECO_ENV) IN=$(ECO_TOP)/eco1_patch.odb SPEF_PREFIX=$(TOP)/final $(OPENROAD) flow/eco1/route.tcl > $(ECO_TOP)/route.log

# FINAL
# The routed ECO is the final layout. Extraction, port names and the GDS follow as at the base top.
$(ECO_TOP)/final.odb $(ECO_TOP)/final.def &: $(ECO_TOP)/eco1_route.odb $(ECO_TOP)/eco1_route.def
	cp $(ECO_TOP)/eco1_route.odb $(ECO_TOP)/final.odb
	cp $(ECO_TOP)/eco1_route.def $(ECO_TOP)/final.def

inputs.eco1/phase_detector/final_extract := $(ECO_TOP)/final.odb $(SLICE_LIBS) flow/common/extract.tcl $(COMMON_FLOW) $(TOP_SDC)
inputs.eco1/phase_detector/port_names := $(ECO_TOP)/final.odb $(SLICE_LIBS) flow/phase_detector/port_names.tcl $(COMMON_FLOW)
inputs.eco1/phase_detector/gds := $(ECO_TOP)/final.def $(SLICE)/final.gds $(SLICE_VIEWS)/phase_slice.lef scripts/stream_gds.py
$(ECO_TOP)/final_extract.stamp: | $(inputs.eco1/phase_detector/final_extract)
$(ECO_TOP)/port_names.stamp: | $(inputs.eco1/phase_detector/port_names)
$(ECO_TOP)/gds.stamp: | $(inputs.eco1/phase_detector/gds)

$(ECO_TOP)/final_slow.spef $(ECO_TOP)/final_fast.spef &: $(ECO_TOP)/final_extract.stamp
	$(call extract_stage,$(ECO_ENV),$(ECO_TOP)/final,final)

$(ECO_TOP)/final_named.odb: $(ECO_TOP)/port_names.stamp
	$(ECO_ENV) IN=$(ECO_TOP)/final.odb $(OPENROAD) flow/phase_detector/port_names.tcl > $(ECO_TOP)/port_names.log

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.stamp
	$(PYTHON) scripts/stream_gds.py $(ECO_TOP)/final.def $@ phase_detector $(GDS_LEFS),$(SLICE_VIEWS)/phase_slice.lef \
	  $(GDS_CELLS),$(SLICE)/final.gds > $(ECO_TOP)/gds.log

.PHONY: eco1-cones eco1-patch eco1-route eco1-layout
eco1-cones: $(ECO_TOP)/cones.json
eco1-patch: $(ECO_TOP)/eco1_patch.odb
eco1-route: $(ECO_TOP)/eco1_route.odb
eco1-layout: $(ECO_TOP)/final_slow.spef $(ECO_TOP)/final_named.odb $(ECO_TOP)/final.gds

# FROZEN TABLE
# The ECO configuration's [frozen] table lists the ECO's own flops, clock leaves, removed gates and window filler
# by name. make eco1-frozen writes it from the stages' records into the build folder and fails where the
# committed one differs, so the names that sign-off excepts are the ones this build made.
ECO_FROZEN := signoff/phase_detector_eco1.frozen.toml

.PHONY: eco1-frozen
eco1-frozen: $(ECO_TOP)/final.odb scripts/eco1_frozen.py
	python3 scripts/eco1_frozen.py $(ECO_TOP) $(ECO_TOP)/frozen.toml
	diff $(ECO_FROZEN) $(ECO_TOP)/frozen.toml || { echo "eco1-frozen: $(ECO_FROZEN) differs from this build's records"; exit 1; }

# STEP FIGURES
# Setup and hold in both modes after each stage, on the base top's extraction until the ECO's own, and both ends
# of the loop-port window on the final layout with sign-off's extraction (make eco1-loop-window)
ECO_STEPS := start:$(TOP)/final.odb:$(TOP)/final patch:$(ECO_TOP)/eco1_patch.odb:$(TOP)/final \
  route:$(ECO_TOP)/eco1_route.odb:$(TOP)/final final:$(ECO_TOP)/final.odb:$(ECO_TOP)/final

.PHONY: eco1-figures
eco1-figures: $(ECO_TOP)/final_slow.spef
	rm -f $(ECO_TOP)/figures.txt
	for step in $(ECO_STEPS); do \
	  IFS=: read name database parasitics <<< "$$step"; \
	  for mode in func shift; do \
	    $(ECO_ENV) STEP=$$name MODE=$$mode SDC=constraints/phase_detector.$$mode.sdc IN=$$database SPEF_PREFIX=$$parasitics \
	      $(OPENROAD) flow/eco1/figures.tcl > $(ECO_TOP)/figures_$${name}_$$mode.log 2>&1; \
	    grep '^figures ' $(ECO_TOP)/figures_$${name}_$$mode.log >> $(ECO_TOP)/figures.txt \
	      || { echo "eco1-figures: no figures for $$name $$mode"; exit 1; }; \
	  done; \
	done
	cat $(ECO_TOP)/figures.txt
