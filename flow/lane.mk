LANE := $(BUILD)/sfc_lane
LANE_THREADS ?= 8
OPENROAD := openroad -exit -no_init -threads $(LANE_THREADS)
STAMP := scripts/stamp.sh

lane_env := BLOCK=sfc_lane BUILD_DIR=$(LANE) MACROS=fakeram_256x64 SDC=constraints/sfc_lane_func.sdc THREADS=$(LANE_THREADS)
lane_common := flow/lib/setup.tcl flow/lib/checks.tcl flow/sfc_lane/place.tcl constraints/sfc_lane_func.sdc

# Each stage has a stamp of its inputs' content, the previous stage's result among them, which
# changes only when they do. A stage whose input is rebuilt unchanged is then not redone.
.PHONY: FORCE
FORCE:

$(LANE)/%.stamp: FORCE
	@$(STAMP) $@ $(lane_$*_inputs)

$(LANE)/2_floorplan.stamp: $(SYNTH)/sfc_lane.v
lane_2_floorplan_inputs := $(SYNTH)/sfc_lane.v $(lane_common) flow/lib/floorplan.tcl flow/lib/straps.tcl flow/lib/scan.tcl flow/lib/pdn.tcl \
  $(wildcard flow/sfc_lane/floorplan.tcl flow/sfc_lane/macros.tcl flow/sfc_lane/pins.tcl flow/sfc_lane/pdn.tcl)
$(LANE)/3_1_global.stamp: $(LANE)/2_floorplan.odb
lane_3_1_global_inputs := $(LANE)/2_floorplan.odb $(lane_common) flow/lib/global_place.tcl
$(LANE)/3_place.stamp: $(LANE)/3_1_global.odb
lane_3_place_inputs := $(LANE)/3_1_global.odb $(lane_common) flow/lib/place.tcl flow/lib/spares.tcl flow/lib/stitch.tcl
$(LANE)/3_scan.stamp: $(LANE)/3_place.odb
lane_3_scan_inputs := $(LANE)/3_place.odb $(lane_common) flow/lib/straps.tcl flow/lib/scan_stitch.tcl flow/lib/stitch.tcl flow/sfc_lane/scan.tcl
$(LANE)/4_cts.stamp: $(LANE)/3_scan.odb
lane_4_cts_inputs := $(LANE)/3_scan.odb flow/lib/shift_hold.tcl constraints/sfc_lane_shift.sdc $(lane_common) flow/lib/cts.tcl flow/lib/restitch.tcl flow/lib/stitch.tcl
$(LANE)/5_1_grt.stamp: $(LANE)/4_cts.odb
lane_5_1_grt_inputs := $(LANE)/4_cts.odb $(lane_common) flow/lib/route.tcl flow/lib/shift_hold.tcl constraints/sfc_lane_shift.sdc
$(LANE)/5_2_route.stamp: $(LANE)/5_1_grt.odb
lane_5_2_route_inputs := $(LANE)/5_1_grt.odb $(lane_common) flow/lib/detail_route.tcl
$(LANE)/5_3_eco.stamp: $(LANE)/5_2_route.odb
lane_5_3_eco_inputs := $(LANE)/5_2_route.odb $(lane_common) flow/lib/extract.tcl flow/lib/eco.tcl
$(LANE)/6_final.stamp: $(LANE)/5_3_eco.odb
lane_6_final_inputs := $(LANE)/5_3_eco.odb $(lane_common) flow/lib/finish.tcl

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.stamp
	@mkdir -p $(LANE)
	$(lane_env) DESIGN_IN=$(SYNTH)/sfc_lane.v $(OPENROAD) -log $(LANE)/2_floorplan.log flow/lib/floorplan.tcl

$(LANE)/3_1_global.odb: $(LANE)/3_1_global.stamp
	$(lane_env) DESIGN_IN=$(LANE)/2_floorplan.odb $(OPENROAD) -log $(LANE)/3_1_global.log flow/lib/global_place.tcl

$(LANE)/3_place.odb: $(LANE)/3_place.stamp
	$(lane_env) DESIGN_IN=$(LANE)/3_1_global.odb $(OPENROAD) -log $(LANE)/3_place.log flow/lib/place.tcl

# scan chains stitched in placement order
$(LANE)/3_scan.odb: $(LANE)/3_scan.stamp
	$(lane_env) DESIGN_IN=$(LANE)/3_place.odb $(OPENROAD) -log $(LANE)/3_scan.log flow/lib/scan_stitch.tcl

# clock tree and routing, timed at SS for setup and FF for hold
$(LANE)/4_cts.odb: $(LANE)/4_cts.stamp
	$(lane_env) CORNERS="SS FF" DESIGN_IN=$(LANE)/3_scan.odb $(OPENROAD) -log $(LANE)/4_1_cts.log flow/lib/cts.tcl
	$(lane_env) CORNERS="SS FF" SDC=constraints/sfc_lane_shift.sdc DESIGN_IN=$(LANE)/4_1_cts.odb ORPHANS_IN=$(LANE)/4_1_cts_orphans.txt DESIGN_OUT=$@ $(OPENROAD) -log $(LANE)/4_cts.log flow/lib/shift_hold.tcl

$(LANE)/5_1_grt.odb: $(LANE)/5_1_grt.stamp
	$(lane_env) CORNERS="SS FF" DESIGN_IN=$(LANE)/4_cts.odb DESIGN_OUT=$(LANE)/5_1_grt_func.odb SEGMENTS_OUT=$(LANE)/5_1_grt_func.segs \
	  $(OPENROAD) -log $(LANE)/5_1_grt.log flow/lib/route.tcl
	$(lane_env) CORNERS="SS FF" SDC=constraints/sfc_lane_shift.sdc DESIGN_IN=$(LANE)/5_1_grt_func.odb SEGMENTS_IN=$(LANE)/5_1_grt_func.segs \
	  DESIGN_OUT=$@ $(OPENROAD) -log $(LANE)/5_1_grt_shift.log flow/lib/shift_hold.tcl

$(LANE)/5_2_route.odb: $(LANE)/5_2_route.stamp
	$(lane_env) DESIGN_IN=$(LANE)/5_1_grt.odb $(OPENROAD) -log $(LANE)/5_2_route.log flow/lib/detail_route.tcl

# fill, netlist, DEF, SPEF and SDC
# last setup misses by flavor swaps on the routed database, timed on its extracted parasitics
$(LANE)/5_3_eco.odb: $(LANE)/5_3_eco.stamp
	DESIGN_IN=$(LANE)/5_2_route.odb SPEF_OUT=$(LANE)/5_2_route.spef $(OPENROAD) -log $(LANE)/5_2_extract.log flow/lib/extract.tcl
	$(lane_env) CORNERS="SS FF" SPEF_IN=$(LANE)/5_2_route.spef DESIGN_IN=$(LANE)/5_2_route.odb $(OPENROAD) -log $(LANE)/5_3_eco.log flow/lib/eco.tcl

$(LANE)/6_final.odb: $(LANE)/6_final.stamp
	$(lane_env) CORNERS="SS FF" DESIGN_IN=$(LANE)/5_3_eco.odb $(OPENROAD) -log $(LANE)/6_final.log flow/lib/finish.tcl

$(LANE)/6_final.gds: $(LANE)/6_final.odb flow/gds.sh
	bash flow/gds.sh $(LANE) sfc_lane fakeram_256x64

.PHONY: lane-floorplan lane-place lane-scan lane-cts lane-route lane-final lane-gds
lane-floorplan: $(LANE)/2_floorplan.odb
lane-place: $(LANE)/3_place.odb
lane-scan: $(LANE)/3_scan.odb
lane-cts: $(LANE)/4_cts.odb
lane-route: $(LANE)/5_2_route.odb
lane-final: $(LANE)/6_final.odb
lane-gds: $(LANE)/6_final.gds

# CI builds the lane from synthesis through global placement, and every stage stops on its checks
.PHONY: ci-lane
ci-lane: $(LANE)/3_1_global.odb

# Each case must stop the checks with its own message: an unconstrained endpoint, a constraint name
# that matches nothing, illegal macros and an open supply pin.
flow_cases := unconstrained.sdc:FLW-0021 unmatched.sdc:FLW-0020 macro_illegal.tcl:FLW-0023 supply_open.tcl:FLW-0024

.PHONY: test-lane-checks
test-lane-checks: $(LANE)/2_floorplan.odb
	@mkdir -p $(LANE)/cases
	@for entry in $(flow_cases); do \
	  case_file=tests/cases/flow/$${entry%%:*}; message=$${entry##*:}; log=$(LANE)/cases/$${entry%%:*}.log; \
	  if [ "$${case_file##*.}" = sdc ]; then sdc=$$case_file; edit=; else sdc=constraints/sfc_lane_func.sdc; edit=$$case_file; fi; \
	  if $(lane_env) SDC=$$sdc EDIT=$$edit DESIGN_IN=$< $(OPENROAD) -log $$log flow/lib/verify.tcl > /dev/null 2>&1; then \
	    echo "FAIL $$case_file passed the checks"; exit 1; \
	  fi; \
	  if grep -q "ERROR $$message" $$log; then \
	    echo "ok   $$case_file stopped with $$message"; \
	  else \
	    echo "FAIL $$case_file did not stop with $$message"; exit 1; \
	  fi; \
	done
