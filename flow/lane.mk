LANE := $(BUILD)/sfc_lane
LANE_THREADS ?= 8
OPENROAD := openroad -exit -no_init -threads $(LANE_THREADS)
STAMP := scripts/stamp.sh
# The tools count as a stage input too: the content of the OpenROAD and Yosys programs (a wrapper
# script and the program it starts) is one checksum, taken once a make run, so that a stage built by
# another build of either tool is redone.
TOOLS_ID := $(shell for tool in openroad yosys; do path=$$(command -v $$tool) && cat $$path $$(sed -n 's|.*exec \([^ ]*\.bin\).*|\1|p' $$path); done | sha256sum | cut -c1-16)

lane_env := BLOCK=sfc_lane BUILD_DIR=$(LANE) MACROS=fakeram_256x64 SDC=constraints/sfc_lane_func.sdc THREADS=$(LANE_THREADS)
lane_common := flow/lib/setup.tcl flow/lib/checks.tcl flow/sfc_lane/place.tcl constraints/sfc_lane_func.sdc

# Each stage has a stamp of its inputs' content, the previous stage's result among them, which
# changes only when they do. A stage whose input is rebuilt unchanged is then not redone.
.PHONY: FORCE
FORCE:

$(LANE)/%.stamp: FORCE
	@$(STAMP) $@ $(lane_$*_inputs) -- $(TOOLS_ID)

$(LANE)/2_floorplan.stamp: $(SYNTH)/sfc_lane.v
lane_2_floorplan_inputs := $(SYNTH)/sfc_lane.v $(lane_common) flow/lib/floorplan.tcl flow/lib/straps.tcl flow/lib/scan.tcl flow/lib/pdn.tcl \
  $(wildcard flow/sfc_lane/floorplan.tcl flow/sfc_lane/macros.tcl flow/sfc_lane/pins.tcl flow/sfc_lane/pdn.tcl)
$(LANE)/3_1_global.stamp: $(LANE)/2_floorplan.odb
lane_3_1_global_inputs := $(LANE)/2_floorplan.odb $(lane_common) flow/lib/global_place.tcl
$(LANE)/3_place.stamp: $(LANE)/3_1_global.odb
lane_3_place_inputs := $(LANE)/3_1_global.odb $(lane_common) flow/lib/place.tcl flow/lib/spares.tcl flow/lib/stitch.tcl
$(LANE)/3_scan.stamp: $(LANE)/3_place.odb
lane_3_scan_inputs := $(LANE)/3_place.odb $(lane_common) flow/lib/straps.tcl flow/lib/scan_stitch.tcl flow/lib/stitch.tcl flow/sfc_lane/scan.tcl \
  flow/lib/scan_enable.tcl flow/lib/groups.tcl
$(LANE)/4_cts.stamp: $(LANE)/3_scan.odb
lane_4_cts_inputs := $(LANE)/3_scan.odb flow/lib/shift_hold.tcl constraints/sfc_lane_shift.sdc $(lane_common) flow/lib/cts.tcl flow/lib/mirror.tcl flow/lib/restitch.tcl flow/lib/stitch.tcl \
  flow/lib/clock_branches.tcl flow/sfc_lane/cts.tcl
$(LANE)/5_1_grt.stamp: $(LANE)/4_cts.odb
lane_5_1_grt_inputs := $(LANE)/4_cts.odb $(lane_common) flow/lib/route.tcl flow/sfc_lane/route.tcl flow/lib/split_nets.tcl flow/lib/shift_hold.tcl constraints/sfc_lane_shift.sdc
$(LANE)/5_2_route.stamp: $(LANE)/5_1_grt.odb
lane_5_2_route_inputs := $(LANE)/5_1_grt.odb $(lane_common) flow/lib/detail_route.tcl
$(LANE)/5_3_eco.stamp: $(LANE)/5_2_route.odb
lane_5_3_eco_inputs := $(LANE)/5_2_route.odb $(lane_common) flow/lib/extract.tcl flow/lib/eco.tcl
$(LANE)/5_4_hold.stamp: $(LANE)/5_3_eco.odb
lane_5_4_hold_inputs := $(LANE)/5_3_eco.odb $(lane_common) flow/lib/extract.tcl flow/lib/eco_hold.tcl flow/lib/eco_route.tcl \
  constraints/sfc_lane_shift.sdc
$(LANE)/5_5_clocks.stamp: $(LANE)/5_4_hold.odb
lane_5_5_clocks_inputs := $(LANE)/5_4_hold.odb $(lane_common) flow/lib/extract.tcl flow/lib/eco_clock_sinks.tcl \
  flow/lib/eco_drivers.tcl flow/lib/eco_route.tcl
$(LANE)/6_final.stamp: $(LANE)/5_5_clocks.odb
lane_6_final_inputs := $(LANE)/5_5_clocks.odb $(lane_common) flow/lib/finish.tcl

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

# hold again on the extracted wires, in mission mode and then in shift mode, as at the top
# The routed 283-row lane kept 8.6 ps of hold at FF (a sorted_data flop into u_ram0's data pin) and
# 166 endpoints under the 20 ps margin that the route stage had repaired to on global routes. The
# lane moves no register after routing, so the list of moves is empty.
$(LANE)/5_4_hold.odb: $(LANE)/5_4_hold.stamp
	DESIGN_IN=$(LANE)/5_3_eco.odb SPEF_OUT=$(LANE)/5_3_eco.spef $(OPENROAD) -log $(LANE)/5_4_extract.log flow/lib/extract.tcl
	: > $(LANE)/5_4_moves.txt
	$(lane_env) CORNERS="SS FF" SPEF_IN=$(LANE)/5_3_eco.spef DESIGN_IN=$(LANE)/5_3_eco.odb MOVES_IN=$(LANE)/5_4_moves.txt \
	  DESIGN_OUT=$(LANE)/5_4_hold_func.odb $(OPENROAD) -log $(LANE)/5_4_hold.log flow/lib/eco_hold.tcl
	DESIGN_IN=$(LANE)/5_4_hold_func.odb SPEF_OUT=$(LANE)/5_4_hold_func.spef $(OPENROAD) -log $(LANE)/5_4_extract_hold.log flow/lib/extract.tcl
	$(lane_env) CORNERS="SS FF" SDC=constraints/sfc_lane_shift.sdc SPEF_IN=$(LANE)/5_4_hold_func.spef DESIGN_IN=$(LANE)/5_4_hold_func.odb \
	  MOVES_IN=$(LANE)/5_4_moves.txt DESIGN_OUT=$@ $(OPENROAD) -log $(LANE)/5_4_hold_shift.log flow/lib/eco_hold.tcl

# clock pins over the slew limit at TT: their leaf drivers to the SLVT flavor, with no new wire, and
# the drivers of pins still over it one size up, with their nets routed again; then the drivers of
# data pins near the slew limit at SS one size up, on a new extraction
$(LANE)/5_5_clocks.odb: $(LANE)/5_5_clocks.stamp
	DESIGN_IN=$(LANE)/5_4_hold.odb SPEF_OUT=$(LANE)/5_4_hold.spef $(OPENROAD) -log $(LANE)/5_5_extract.log flow/lib/extract.tcl
	$(lane_env) CORNERS=TT SPEF_IN=$(LANE)/5_4_hold.spef DESIGN_IN=$(LANE)/5_4_hold.odb DESIGN_OUT=$(LANE)/5_5_sinks.odb \
	  $(OPENROAD) -log $(LANE)/5_5_clocks.log flow/lib/eco_clock_sinks.tcl
	$(lane_env) CORNERS=TT KIND=clock STEP=5_5_drivers SPEF_IN=$(LANE)/5_4_hold.spef DESIGN_IN=$(LANE)/5_5_sinks.odb \
	  DESIGN_OUT=$(LANE)/5_5_drivers.odb $(OPENROAD) -log $(LANE)/5_5_drivers.log flow/lib/eco_drivers.tcl
	DESIGN_IN=$(LANE)/5_5_drivers.odb SPEF_OUT=$(LANE)/5_5_drivers.spef $(OPENROAD) -log $(LANE)/5_5_extract_drivers.log flow/lib/extract.tcl
	$(lane_env) CORNERS=SS KIND=data STEP=5_5_data SPEF_IN=$(LANE)/5_5_drivers.spef DESIGN_IN=$(LANE)/5_5_drivers.odb DESIGN_OUT=$@ \
	  $(OPENROAD) -log $(LANE)/5_5_data.log flow/lib/eco_drivers.tcl

$(LANE)/6_final.odb: $(LANE)/6_final.stamp
	$(lane_env) CORNERS="SS FF" DESIGN_IN=$(LANE)/5_5_clocks.odb $(OPENROAD) -log $(LANE)/6_final.log flow/lib/finish.tcl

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

# clock gates: enable slack at SS and each gated branch against the free tree, on the tree
# (LANE_GATES_STAGE=4_cts, placement parasitics) or on the global route
LANE_GATES_STAGE ?= 5_1_grt
lane_gates_segments := $(if $(filter 5_1_grt,$(LANE_GATES_STAGE)),SEGMENTS_IN=$(LANE)/5_1_grt_func.segs)

.PHONY: clock-gates-lane test-clock-gates
clock-gates-lane: $(LANE)/$(LANE_GATES_STAGE).odb
	@$(lane_env) CORNERS=SS DESIGN_IN=$< $(lane_gates_segments) OUT=$(LANE)/clock_gates_$(LANE_GATES_STAGE).txt \
	  $(OPENROAD) -log $(LANE)/clock_gates_$(LANE_GATES_STAGE).log scripts/clock_gates.tcl > /dev/null 2>&1; status=$$?; \
	cat $(LANE)/clock_gates_$(LANE_GATES_STAGE).txt 2>/dev/null; \
	grep -E '^(PASS|FAIL) ' $(LANE)/clock_gates_$(LANE_GATES_STAGE).log || echo "FAIL no verdict, see $(LANE)/clock_gates_$(LANE_GATES_STAGE).log"; \
	exit $$status

# A late enable must stop the check with the gate's name.
test-clock-gates: $(LANE)/4_cts.odb
	@mkdir -p $(LANE)/cases
	@case=tests/cases/flow/gate_enable_late.tcl; log=$(LANE)/cases/gate_enable_late.log; \
	expected=$$(sed -n '1s/^# fails: //p' $$case); \
	if $(lane_env) CORNERS=SS EDIT=$$case DESIGN_IN=$< OUT=$(LANE)/cases/gate_enable_late.txt \
	  $(OPENROAD) -log $$log scripts/clock_gates.tcl > /dev/null 2>&1; then \
	  echo "FAIL $$case passed the check"; exit 1; \
	elif grep -q "^FAIL .*$$expected" $$log; then \
	  echo "ok   $$case stopped with: $$expected"; \
	else \
	  echo "FAIL $$case did not stop with: $$expected"; exit 1; \
	fi
