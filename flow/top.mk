TOP := $(BUILD)/sfc_top
VIEWS := $(BUILD)/lane_views
# The top runs alone once the lanes are built, and its detailed route takes most of the build.
TOP_THREADS ?= 12
TOP_OPENROAD := openroad -exit -no_init -threads $(TOP_THREADS)

# lane views for the top
# The abstract and the Liberty come from the routed lane with its extracted parasitics, one corner a
# session. LANE_VIEW_SOURCE=3_scan takes them from the stitched placement instead, where the lane is
# not routed (CI), with placement parasitics.
LANE_VIEW_SOURCE ?= 6_final
lane_db := $(LANE)/$(LANE_VIEW_SOURCE).odb
view_spef := $(if $(filter 6_final,$(LANE_VIEW_SOURCE)),SPEF=$(LANE)/6_final.spef)
view_env := DESIGN_IN=$(lane_db) SDC=constraints/sfc_lane_func.sdc $(view_spef)
lane_views_inputs := flow/lib/abstract.tcl constraints/sfc_lane_func.sdc

$(VIEWS)/views.stamp: FORCE $(lane_db)
	@$(STAMP) $@ $(lane_views_inputs) $(lane_db) -- $(LANE_VIEW_SOURCE) $(TOOLS_ID)

$(VIEWS)/sfc_lane.lef $(VIEWS)/sfc_lane_ss.lib &: $(VIEWS)/views.stamp
	@mkdir -p $(VIEWS)
	$(view_env) CORNER=SS LIB_OUT=$(VIEWS)/sfc_lane_ss.lib LEF_OUT=$(VIEWS)/sfc_lane.lef \
	  openroad -exit -no_init -threads 4 -log $(VIEWS)/sfc_lane_ss.log flow/lib/abstract.tcl

$(VIEWS)/sfc_lane_%.lib: $(VIEWS)/views.stamp
	@mkdir -p $(VIEWS)
	$(view_env) CORNER=$(shell echo $* | tr a-z A-Z) LIB_OUT=$@ \
	  openroad -exit -no_init -threads 4 -log $(VIEWS)/sfc_lane_$*.log flow/lib/abstract.tcl

.PHONY: lane-views
lane-views: $(VIEWS)/sfc_lane.lef $(VIEWS)/sfc_lane_ss.lib $(VIEWS)/sfc_lane_tt.lib $(VIEWS)/sfc_lane_ff.lib

# top stages
top_views := $(VIEWS)/sfc_lane.lef $(VIEWS)/sfc_lane_ss.lib
all_views := $(top_views) $(VIEWS)/sfc_lane_tt.lib $(VIEWS)/sfc_lane_ff.lib
top_env := BLOCK=sfc_top BUILD_DIR=$(TOP) MACROS="fakeram_256x64 fakeram7_256x32" \
  SDC=constraints/sfc_top_func.sdc BLOCK_VIEWS="$(top_views)" THREADS=$(TOP_THREADS)
top_common := flow/lib/setup.tcl flow/lib/checks.tcl flow/sfc_top/place.tcl flow/sfc_top/settings.tcl \
  constraints/sfc_top_func.sdc

$(TOP)/%.stamp: FORCE
	@$(STAMP) $@ $(top_$*_inputs) -- $(TOOLS_ID)

# Every stage reads the lane's abstract and the timing views of its corners, so each counts them
# among its inputs: floorplan the abstract, placement and stitching the slow view too (placement is
# timing-driven), and the tree and every later stage all three views.
$(TOP)/2_floorplan.stamp: $(SYNTH)/sfc_top.v $(top_views)
top_2_floorplan_inputs := $(SYNTH)/sfc_top.v $(VIEWS)/sfc_lane.lef $(top_common) flow/lib/floorplan.tcl flow/lib/straps.tcl flow/lib/scan.tcl flow/lib/pdn.tcl \
  flow/lib/bumps.tcl flow/sfc_top/floorplan.tcl flow/sfc_top/macros.tcl flow/sfc_top/pins.tcl flow/sfc_top/pdn.tcl
$(TOP)/3_1_global.stamp: $(TOP)/2_floorplan.odb
top_3_1_global_inputs := $(TOP)/2_floorplan.odb $(top_views) $(top_common) flow/lib/global_place.tcl
$(TOP)/3_place.stamp: $(TOP)/3_1_global.odb
top_3_place_inputs := $(TOP)/3_1_global.odb $(top_views) $(top_common) flow/lib/place.tcl flow/lib/spares.tcl flow/lib/stitch.tcl flow/sfc_top/macro_logic.tcl
$(TOP)/3_scan.stamp: $(TOP)/3_place.odb
top_3_scan_inputs := $(TOP)/3_place.odb $(top_views) $(top_common) flow/lib/scan_stitch.tcl flow/lib/stitch.tcl flow/sfc_top/scan.tcl \
  flow/lib/scan_enable.tcl flow/lib/groups.tcl
$(TOP)/4_cts.stamp: $(TOP)/3_scan.odb $(all_views)
top_4_cts_inputs := $(TOP)/3_scan.odb flow/lib/shift_hold.tcl constraints/sfc_top_shift.sdc $(all_views) $(top_common) flow/lib/cts.tcl flow/lib/mirror.tcl flow/lib/restitch.tcl flow/lib/stitch.tcl \
  flow/lib/clock_branches.tcl flow/sfc_top/cts.tcl flow/sfc_top/cts_after.tcl flow/lib/gate_leaves.tcl flow/lib/groups.tcl flow/lib/tree_detours.tcl flow/lib/routed_balance.tcl flow/lib/own_branch.tcl flow/sfc_top/route.tcl
$(TOP)/5_1_grt.stamp: $(TOP)/4_cts.odb
top_5_1_grt_inputs := $(TOP)/4_cts.odb $(all_views) $(top_common) flow/lib/route.tcl flow/lib/split_nets.tcl flow/sfc_top/route.tcl flow/lib/shift_hold.tcl constraints/sfc_top_shift.sdc
$(TOP)/5_2_route.stamp: $(TOP)/5_1_grt.odb
top_5_2_route_inputs := $(TOP)/5_1_grt.odb $(all_views) $(top_common) flow/lib/detail_route.tcl
$(TOP)/5_3_eco.stamp: $(TOP)/5_2_route.odb
top_5_3_eco_inputs := $(TOP)/5_2_route.odb $(all_views) $(top_common) flow/lib/extract.tcl flow/lib/eco.tcl
$(TOP)/5_4_wires.stamp: $(TOP)/5_3_eco.odb
top_5_4_wires_inputs := $(TOP)/5_3_eco.odb $(all_views) $(top_common) flow/lib/eco_wires.tcl flow/sfc_top/route.tcl flow/lib/extract.tcl flow/lib/eco_hold.tcl \
  constraints/sfc_top_shift.sdc flow/lib/stitch.tcl flow/lib/eco_route.tcl
$(TOP)/5_5_clocks.stamp: $(TOP)/5_4_wires.odb
top_5_5_clocks_inputs := $(TOP)/5_4_wires.odb $(all_views) $(top_common) flow/lib/extract.tcl flow/lib/eco_clock_sinks.tcl \
  flow/lib/eco_drivers.tcl flow/lib/eco_route.tcl flow/sfc_top/route.tcl
$(TOP)/5_6_last.stamp: $(TOP)/5_5_clocks.odb
top_5_6_last_inputs := $(TOP)/5_5_clocks.odb $(all_views) $(top_common) flow/lib/eco_last_setup.tcl scripts/check_stitches.tcl flow/lib/eco_stitch_latches.tcl \
  flow/lib/stitch.tcl flow/lib/eco_route.tcl flow/sfc_top/route.tcl
$(TOP)/6_final.stamp: $(TOP)/5_6_last.odb
top_6_final_inputs := $(TOP)/5_6_last.odb $(all_views) $(top_common) flow/lib/finish.tcl

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	@mkdir -p $(TOP)
	$(top_env) DESIGN_IN=$(SYNTH)/sfc_top.v $(TOP_OPENROAD) -log $(TOP)/2_floorplan.log flow/lib/floorplan.tcl

$(TOP)/3_1_global.odb: $(TOP)/3_1_global.stamp
	$(top_env) DESIGN_IN=$(TOP)/2_floorplan.odb $(TOP_OPENROAD) -log $(TOP)/3_1_global.log flow/lib/global_place.tcl

$(TOP)/3_place.odb: $(TOP)/3_place.stamp
	$(top_env) DESIGN_IN=$(TOP)/3_1_global.odb $(TOP_OPENROAD) -log $(TOP)/3_place.log flow/lib/place.tcl

$(TOP)/3_scan.odb: $(TOP)/3_scan.stamp
	$(top_env) DESIGN_IN=$(TOP)/3_place.odb $(TOP_OPENROAD) -log $(TOP)/3_scan.log flow/lib/scan_stitch.tcl

# The top's tree reads the lanes' insertion delay from all three timing views.
$(TOP)/4_cts.odb: $(TOP)/4_cts.stamp
	$(top_env) CORNERS="SS FF" DESIGN_IN=$(TOP)/3_scan.odb $(TOP_OPENROAD) -log $(TOP)/4_1_cts.log flow/lib/cts.tcl
	$(top_env) CORNERS="SS FF" SDC=constraints/sfc_top_shift.sdc DESIGN_IN=$(TOP)/4_1_cts.odb ORPHANS_IN=$(TOP)/4_1_cts_orphans.txt DESIGN_OUT=$@ $(TOP_OPENROAD) -log $(TOP)/4_cts.log flow/lib/shift_hold.tcl

$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.stamp
	$(top_env) CORNERS="SS FF" DESIGN_IN=$(TOP)/4_cts.odb DESIGN_OUT=$(TOP)/5_1_grt_func.odb SEGMENTS_OUT=$(TOP)/5_1_grt_func.segs \
	  $(TOP_OPENROAD) -log $(TOP)/5_1_grt.log flow/lib/route.tcl
	$(top_env) CORNERS="SS FF" SDC=constraints/sfc_top_shift.sdc DESIGN_IN=$(TOP)/5_1_grt_func.odb SEGMENTS_IN=$(TOP)/5_1_grt_func.segs \
	  DESIGN_OUT=$@ $(TOP_OPENROAD) -log $(TOP)/5_1_grt_shift.log flow/lib/shift_hold.tcl

$(TOP)/5_2_route.odb: $(TOP)/5_2_route.stamp
	$(top_env) DESIGN_IN=$(TOP)/5_1_grt.odb $(TOP_OPENROAD) -log $(TOP)/5_2_route.log flow/lib/detail_route.tcl

# last setup misses by flavor swaps on the routed database, timed on its extracted parasitics
$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.stamp
	DESIGN_IN=$(TOP)/5_2_route.odb SPEF_OUT=$(TOP)/5_2_route.spef $(TOP_OPENROAD) -log $(TOP)/5_2_extract.log flow/lib/extract.tcl
	$(top_env) CORNERS="SS FF" SPEF_IN=$(TOP)/5_2_route.spef DESIGN_IN=$(TOP)/5_2_route.odb $(TOP_OPENROAD) -log $(TOP)/5_3_eco.log flow/lib/eco.tcl

# slew misses of routed wires, by new wires: registers off branch nets, leaf drivers to their
# sinks' middle and slow nets split behind buffers, then the last setup misses by later capture
# clocks and hold again, in mission mode and then in shift mode
$(TOP)/5_4_wires.odb: $(TOP)/5_4_wires.stamp
	$(top_env) CORNERS=TT SPEF_IN=$(TOP)/5_2_route.spef ROUTE_DRC=$(TOP)/5_2_route_drc.rpt DESIGN_IN=$(TOP)/5_3_eco.odb DESIGN_OUT=$(TOP)/5_4_wires_slew.odb \
	  MOVES_OUT=$(TOP)/5_4_wires_moves.txt $(TOP_OPENROAD) -log $(TOP)/5_4_wires.log flow/lib/eco_wires.tcl
	DESIGN_IN=$(TOP)/5_4_wires_slew.odb SPEF_OUT=$(TOP)/5_4_wires_slew.spef $(TOP_OPENROAD) -log $(TOP)/5_4_extract.log flow/lib/extract.tcl
	$(top_env) CORNERS="SS FF" SPEF_IN=$(TOP)/5_4_wires_slew.spef DESIGN_IN=$(TOP)/5_4_wires_slew.odb MOVES_IN=$(TOP)/5_4_wires_moves.txt \
	  DESIGN_OUT=$(TOP)/5_4_hold_func.odb $(TOP_OPENROAD) -log $(TOP)/5_4_hold.log flow/lib/eco_hold.tcl
	DESIGN_IN=$(TOP)/5_4_hold_func.odb SPEF_OUT=$(TOP)/5_4_hold_func.spef $(TOP_OPENROAD) -log $(TOP)/5_4_extract_hold.log flow/lib/extract.tcl
	$(top_env) CORNERS="SS FF" SDC=constraints/sfc_top_shift.sdc SPEF_IN=$(TOP)/5_4_hold_func.spef DESIGN_IN=$(TOP)/5_4_hold_func.odb \
	  MOVES_IN=$(TOP)/5_4_wires_moves.txt DESIGN_OUT=$@ $(TOP_OPENROAD) -log $(TOP)/5_4_hold_shift.log flow/lib/eco_hold.tcl

# what the wire ECO would mend on the global routes of the func pass, at TT, with no edit
$(TOP)/5_1_grt_wires.rpt: $(TOP)/5_1_grt.odb flow/lib/eco_wires.tcl
	$(top_env) CORNERS=TT DESIGN_IN=$(TOP)/5_1_grt_func.odb SEGMENTS_IN=$(TOP)/5_1_grt_func.segs REPORT=$@ \
	  $(TOP_OPENROAD) -log $(TOP)/5_1_grt_wires.log flow/lib/eco_wires.tcl

.PHONY: top-wires-report
top-wires-report: $(TOP)/5_1_grt_wires.rpt

# clock pins over the slew limit at TT: their drivers to the SLVT flavor, with no new wire, and the
# drivers of pins still over it one size up, with their nets routed again; then the drivers of data
# pins near the slew limit at SS one size up, on a new extraction
$(TOP)/5_5_clocks.odb: $(TOP)/5_5_clocks.stamp
	DESIGN_IN=$(TOP)/5_4_wires.odb SPEF_OUT=$(TOP)/5_4_wires.spef $(TOP_OPENROAD) -log $(TOP)/5_5_extract.log flow/lib/extract.tcl
	$(top_env) CORNERS=TT SPEF_IN=$(TOP)/5_4_wires.spef DESIGN_IN=$(TOP)/5_4_wires.odb DESIGN_OUT=$(TOP)/5_5_sinks.odb \
	  $(TOP_OPENROAD) -log $(TOP)/5_5_clocks.log flow/lib/eco_clock_sinks.tcl
	$(top_env) CORNERS=TT KIND=clock STEP=5_5_drivers SPEF_IN=$(TOP)/5_4_wires.spef DESIGN_IN=$(TOP)/5_5_sinks.odb \
	  DESIGN_OUT=$(TOP)/5_5_drivers.odb $(TOP_OPENROAD) -log $(TOP)/5_5_drivers.log flow/lib/eco_drivers.tcl
	DESIGN_IN=$(TOP)/5_5_drivers.odb SPEF_OUT=$(TOP)/5_5_drivers.spef $(TOP_OPENROAD) -log $(TOP)/5_5_extract_drivers.log flow/lib/extract.tcl
	$(top_env) CORNERS=SS KIND=data STEP=5_5_data SPEF_IN=$(TOP)/5_5_drivers.spef DESIGN_IN=$(TOP)/5_5_drivers.odb DESIGN_OUT=$@ \
	  $(TOP_OPENROAD) -log $(TOP)/5_5_data.log flow/lib/eco_drivers.tcl
	DESIGN_IN=$@ SPEF_OUT=$(TOP)/5_5_clocks.spef $(TOP_OPENROAD) -log $(TOP)/5_5_extract_data.log flow/lib/extract.tcl

# last setup misses by flavor swaps, timed on the extraction after the driver ECOs, then lockup
# latches on the stitches that the final stitch check would fail, or nearly: that check, run on the
# swapped database, lists every stitch with its clock arrivals, and the latch ECO reads the list
$(TOP)/5_6_last.odb: $(TOP)/5_6_last.stamp
	$(top_env) CORNERS="SS FF" SPEF_IN=$(TOP)/5_5_clocks.spef DESIGN_IN=$(TOP)/5_5_clocks.odb DESIGN_OUT=$(TOP)/5_6_setup.odb \
	  $(TOP_OPENROAD) -log $(TOP)/5_6_setup.log flow/lib/eco_last_setup.tcl
	rm -f $(TOP)/5_6_skews.txt
	$(top_env) THREADS=4 CORNERS="SS FF" ODB=$(TOP)/5_6_setup.odb SPEF=$(TOP)/5_5_clocks.spef SKEWS=$(TOP)/5_6_skews.txt \
	  $(CHECK_STITCHES) > $(TOP)/5_6_check.log 2>&1; \
	  grep -E '^(PASS|FAIL) stitch clocks +[0-9]+ stitches, ' $(TOP)/5_6_check.log && test -s $(TOP)/5_6_skews.txt || \
	  { echo "the stitch check on the swapped database gave no stitch list, see $(TOP)/5_6_check.log"; exit 1; }
	$(top_env) CORNERS=SS SKEWS_IN=$(TOP)/5_6_skews.txt DESIGN_IN=$(TOP)/5_6_setup.odb DESIGN_OUT=$@ \
	  $(TOP_OPENROAD) -log $(TOP)/5_6_stitches.log flow/lib/eco_stitch_latches.tcl

$(TOP)/6_final.odb: $(TOP)/6_final.stamp
	$(top_env) CORNERS="SS FF" DESIGN_IN=$(TOP)/5_6_last.odb $(TOP_OPENROAD) -log $(TOP)/6_final.log flow/lib/finish.tcl

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(LANE)/6_final.gds flow/gds.sh
	bash flow/gds.sh $(TOP) sfc_top fakeram_256x64 fakeram7_256x32 $(VIEWS)/sfc_lane.lef $(LANE)/6_final.gds

# the top's own views for the chip, from the routed top with its extracted parasitics
TOP_VIEWS := $(BUILD)/top_views
top_view_env := DESIGN_IN=$(TOP)/6_final.odb SDC=constraints/sfc_top_func.sdc SPEF=$(TOP)/6_final.spef BLOCK_LIB_DIR=$(VIEWS)

$(TOP_VIEWS)/sfc_top.lef $(TOP_VIEWS)/sfc_top_ss.lib &: $(TOP)/6_final.odb $(all_views) flow/lib/abstract.tcl
	@mkdir -p $(TOP_VIEWS)
	$(top_view_env) CORNER=SS LIB_OUT=$(TOP_VIEWS)/sfc_top_ss.lib LEF_OUT=$(TOP_VIEWS)/sfc_top.lef \
	  openroad -exit -no_init -threads 4 -log $(TOP_VIEWS)/sfc_top_ss.log flow/lib/abstract.tcl

$(TOP_VIEWS)/sfc_top_%.lib: $(TOP)/6_final.odb $(all_views) flow/lib/abstract.tcl
	@mkdir -p $(TOP_VIEWS)
	$(top_view_env) CORNER=$(shell echo $* | tr a-z A-Z) LIB_OUT=$@ \
	  openroad -exit -no_init -threads 4 -log $(TOP_VIEWS)/sfc_top_$*.log flow/lib/abstract.tcl

.PHONY: top-views
top-views: $(TOP_VIEWS)/sfc_top.lef $(TOP_VIEWS)/sfc_top_ss.lib $(TOP_VIEWS)/sfc_top_tt.lib $(TOP_VIEWS)/sfc_top_ff.lib

.PHONY: top-floorplan top-place top-scan top-cts top-route top-final top-gds
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-scan: $(TOP)/3_scan.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

# bump feed points for the IR analysis, entries of signoff's [power] table
$(TOP)/power_sources.toml: $(TOP)/2_floorplan.odb flow/lib/bumps.tcl flow/sfc_top/sources.tcl
	ODB=$< SOURCES=$@ $(TOP_OPENROAD) -log $(TOP)/power_sources.log flow/sfc_top/sources.tcl

.PHONY: top-floorplan top-place top-power-sources
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-power-sources: $(TOP)/power_sources.toml

# floorplan checks
# Each bad case edits the settings or the placed database, and names in its first line the check that
# must fail on it.
CHECK_FLOORPLAN := openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-bad
check-floorplan-lane: $(LANE)/3_scan.odb
	LEVEL=sfc_lane ODB=$< $(CHECK_FLOORPLAN)

check-floorplan-top: $(TOP)/3_scan.odb
	LEVEL=sfc_top ODB=$< $(CHECK_FLOORPLAN)

# the same targets on the final layouts, and the clocks of every scan stitch at FF
CHECK_STITCHES := openroad -exit -no_init -threads 4 scripts/check_stitches.tcl
lane_stitch_env := $(lane_env) THREADS=4 CORNERS="SS FF" ODB=$(LANE)/6_final.odb SPEF=$(LANE)/6_final.spef
top_stitch_env := $(top_env) THREADS=4 CORNERS="SS FF" ODB=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef

.PHONY: check-final-lane check-final-top check-stitches-bad
check-final-lane: $(LANE)/6_final.odb
	LEVEL=sfc_lane ODB=$< $(CHECK_FLOORPLAN)
	$(lane_stitch_env) $(CHECK_STITCHES)

check-final-top: $(TOP)/6_final.odb
	LEVEL=sfc_top ODB=$< $(CHECK_FLOORPLAN)
	$(top_stitch_env) $(CHECK_STITCHES)

# Each case edits the final lane and names in its first line the check that must fail on it, with
# more failing stitches than the lane as built.
check-stitches-bad: $(LANE)/6_final.odb
	@$(lane_stitch_env) $(CHECK_STITCHES) > $(LANE)/check_stitches_base.log 2>&1; \
	base=$$(sed -n 's/^[A-Z]* stitch clocks *[0-9]* stitches, \([0-9]*\) over.*/\1/p' $(LANE)/check_stitches_base.log); \
	[ -n "$$base" ] || { echo "FAIL the lane as built gives no stitch count"; cat $(LANE)/check_stitches_base.log; exit 1; }; \
	status=0; \
	for case in tests/cases/stitches/*.tcl; do \
	  expected=$$(sed -n '1s/^# fails: //p' $$case); \
	  log=$(LANE)/check_stitches_$$(basename $$case .tcl).log; \
	  $(lane_stitch_env) CASE=$$case $(CHECK_STITCHES) > $$log 2>&1; \
	  count=$$(sed -n 's/^FAIL stitch clocks *[0-9]* stitches, \([0-9]*\) over.*/\1/p' $$log); \
	  if [ -z "$$expected" ] || ! grep -q "^FAIL $$expected" $$log; then \
	    echo "FAIL $$case: no failure of '$$expected'"; cat $$log; status=1; \
	  elif [ "$$expected" = "stitch clocks" ] && [ "$${count:-0}" -le "$$base" ]; then \
	    echo "FAIL $$case: $${count:-no} failing stitches, as many as the lane as built ($$base)"; status=1; \
	  else \
	    echo "PASS $$case: $$(grep "^FAIL $$expected" $$log | cut -c1-160) (lane as built: $$base)"; \
	  fi; \
	done; exit $$status

check-floorplan-bad: $(TOP)/3_scan.odb
	@status=0; \
	for case in tests/cases/floorplan/*.tcl; do \
	  expected=$$(sed -n '1s/^# fails: //p' $$case); \
	  if LEVEL=sfc_top ODB=$< CASE=$$case $(CHECK_FLOORPLAN) > $(TOP)/check_bad.log 2>&1; then \
	    echo "FAIL $$case: the check passed"; status=1; \
	  elif [ -z "$$expected" ] || ! grep -q "^FAIL $$expected" $(TOP)/check_bad.log; then \
	    echo "FAIL $$case: no failure of '$$expected'"; cat $(TOP)/check_bad.log; status=1; \
	  else \
	    echo "PASS $$case: $$(grep "^FAIL $$expected" $(TOP)/check_bad.log | head -1)"; \
	  fi; \
	done; exit $$status

# the committed copy that signoff/sfc_top.toml includes
.PHONY: power-sources
power-sources: $(TOP)/power_sources.toml
	{ head -n 1 $< | sed 's/$$/ (make power-sources)/'; echo "[power]"; tail -n +2 $<; } > signoff/sfc_top_power.toml

# clock gates of the top, as for the lane
TOP_GATES_STAGE ?= 5_1_grt
top_gates_segments := $(if $(filter 5_1_grt,$(TOP_GATES_STAGE)),SEGMENTS_IN=$(TOP)/5_1_grt_func.segs)

.PHONY: clock-gates-top
clock-gates-top: $(TOP)/$(TOP_GATES_STAGE).odb
	@$(top_env) CORNERS=SS DESIGN_IN=$< $(top_gates_segments) OUT=$(TOP)/clock_gates_$(TOP_GATES_STAGE).txt \
	  $(TOP_OPENROAD) -log $(TOP)/clock_gates_$(TOP_GATES_STAGE).log scripts/clock_gates.tcl > /dev/null 2>&1; status=$$?; \
	cat $(TOP)/clock_gates_$(TOP_GATES_STAGE).txt 2>/dev/null; \
	grep -E '^(PASS|FAIL) ' $(TOP)/clock_gates_$(TOP_GATES_STAGE).log || echo "FAIL no verdict, see $(TOP)/clock_gates_$(TOP_GATES_STAGE).log"; \
	exit $$status
