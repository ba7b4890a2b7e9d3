HANDOFF := $(BUILD)/handoff

# The kit has one extraction rule set and no RC corners, so the single extracted SPEF of each level
# serves SS, TT and FF alike.
handoff_rc := one SPEF a level, extracted by OpenRCX with the kit's only rule set (rcx_patterns.rules, no RC corners); it serves SS, TT and FF

# file=source,generator,kind[,corners joined by +], for each level
handoff_lane_files := \
  sfc_lane.gds=$(LANE)/6_final.gds,flow/gds.sh,gds \
  sfc_lane.lef=$(VIEWS)/sfc_lane.lef,flow/lib/abstract.tcl,lef \
  sfc_lane_ss.lib=$(VIEWS)/sfc_lane_ss.lib,flow/lib/abstract.tcl,liberty,SS \
  sfc_lane_tt.lib=$(VIEWS)/sfc_lane_tt.lib,flow/lib/abstract.tcl,liberty,TT \
  sfc_lane_ff.lib=$(VIEWS)/sfc_lane_ff.lib,flow/lib/abstract.tcl,liberty,FF \
  sfc_lane.v=$(LANE)/6_final.v,flow/lib/finish.tcl,netlist \
  sfc_lane.spef=$(LANE)/6_final.spef,flow/lib/finish.tcl,spef,SS+TT+FF \
  sfc_lane_route.sdc=$(LANE)/6_final.sdc,flow/lib/finish.tcl,sdc_func_routed \
  sfc_lane_func.sdc=constraints/sfc_lane_func.sdc,constraints,sdc_func \
  sfc_lane_shift.sdc=constraints/sfc_lane_shift.sdc,constraints,sdc_shift

handoff_top_files := \
  sfc_top.gds=$(TOP)/6_final.gds,flow/gds.sh,gds \
  sfc_top.lef=$(TOP_VIEWS)/sfc_top.lef,flow/lib/abstract.tcl,lef \
  sfc_top_ss.lib=$(TOP_VIEWS)/sfc_top_ss.lib,flow/lib/abstract.tcl,liberty,SS \
  sfc_top_tt.lib=$(TOP_VIEWS)/sfc_top_tt.lib,flow/lib/abstract.tcl,liberty,TT \
  sfc_top_ff.lib=$(TOP_VIEWS)/sfc_top_ff.lib,flow/lib/abstract.tcl,liberty,FF \
  sfc_top.v=$(TOP)/6_final.v,flow/lib/finish.tcl,netlist \
  sfc_top.spef=$(TOP)/6_final.spef,flow/lib/finish.tcl,spef,SS+TT+FF \
  sfc_top_route.sdc=$(TOP)/6_final.sdc,flow/lib/finish.tcl,sdc_func_routed \
  sfc_top_func.sdc=constraints/sfc_top_func.sdc,constraints,sdc_func \
  sfc_top_shift.sdc=constraints/sfc_top_shift.sdc,constraints,sdc_shift

handoff_lane_inputs := $(LANE)/6_final.gds $(LANE)/6_final.odb $(all_views) constraints/sfc_lane_func.sdc constraints/sfc_lane_shift.sdc
handoff_top_inputs := $(TOP)/6_final.gds $(TOP)/6_final.odb $(TOP_VIEWS)/sfc_top.lef $(TOP_VIEWS)/sfc_top_ss.lib \
  $(TOP_VIEWS)/sfc_top_tt.lib $(TOP_VIEWS)/sfc_top_ff.lib constraints/sfc_top_func.sdc constraints/sfc_top_shift.sdc

# The lane's hand-off is collected as soon as the lane is built, so that its sign-off can run while
# the top is built.
$(HANDOFF)/sfc_lane/manifest.json: $(handoff_lane_inputs) scripts/handoff.py
	@mkdir -p $(HANDOFF)/sfc_lane
	python3 scripts/handoff.py --level sfc_lane --out $(HANDOFF)/sfc_lane --rc-note "$(handoff_rc)" $(handoff_lane_files)

$(HANDOFF)/sfc_top/manifest.json: $(handoff_top_inputs) scripts/handoff.py
	@mkdir -p $(HANDOFF)/sfc_top
	python3 scripts/handoff.py --level sfc_top --out $(HANDOFF)/sfc_top --rc-note "$(handoff_rc)" $(handoff_top_files)

.PHONY: handoff handoff-lane views
handoff-lane: $(HANDOFF)/sfc_lane/manifest.json
handoff: $(HANDOFF)/sfc_lane/manifest.json $(HANDOFF)/sfc_top/manifest.json

# the committed LEF and Liberty views, copies of the hand-off's own
views: handoff
	@mkdir -p views
	cp $(HANDOFF)/sfc_lane/sfc_lane.lef $(HANDOFF)/sfc_lane/sfc_lane_*.lib $(HANDOFF)/sfc_top/sfc_top.lef $(HANDOFF)/sfc_top/sfc_top_*.lib views/

# integration tables
# Pins, outline, blockages, bumps, layers and spare cells come from the final databases; clock latency,
# IR drop and peak power from the reports of sta-clocks, sta-power and both levels' sign-off, which
# must have run on the same layouts.
INTEGRATION_DOC ?= doc/integration
INTEGRATION := $(BUILD)/integration
INTEGRATION_LANE_ODB ?= $(LANE)/6_final.odb
INTEGRATION_TOP_ODB ?= $(TOP)/6_final.odb
INTEGRATION_SIGNOFF ?= $(BUILD)/signoff
INTEGRATION_CLOCKS ?= $(STA)/clocks
INTEGRATION_POWER ?= $(STA)/power/power_peak.txt

.PHONY: integration-tables
integration-tables:
	@mkdir -p $(INTEGRATION_DOC) $(INTEGRATION)
	@for odb in $(INTEGRATION_LANE_ODB) $(INTEGRATION_TOP_ODB); do \
	  level=$$(basename $$(dirname $$odb)); \
	  ODB=$$odb OUT=$(INTEGRATION_DOC) openroad -exit -no_init -threads 2 scripts/integration_tables.tcl \
	    > $(INTEGRATION)/$$level.log 2>&1 || { tail -n 5 $(INTEGRATION)/$$level.log; exit 1; }; \
	  ODB=$$odb OUT=$(INTEGRATION_DOC) DETAIL=$(INTEGRATION) openroad -exit -no_init -threads 2 -python \
	    scripts/routed_length.py > $(INTEGRATION)/$$level.length.log 2>&1 || { tail -n 5 $(INTEGRATION)/$$level.length.log; exit 1; }; \
	  grep -hE '^(pins|spares|bumps|layers|u_lane)' $(INTEGRATION)/$$level.log $(INTEGRATION)/$$level.length.log; \
	done
	python3 scripts/integration_figures.py --clocks $(INTEGRATION_CLOCKS) --signoff $(INTEGRATION_SIGNOFF) \
	  --power $(INTEGRATION_POWER) --out $(INTEGRATION_DOC)

# the lane's merge decision into the run store macros, at every corner, on the routed lane
.PHONY: sta-merge
sta-merge:
	@mkdir -p $(STA)/merge
	@status=0; for corner in SS TT FF; do \
	  log=$(STA)/merge/sfc_lane_merge_$$(echo $$corner | tr A-Z a-z).log; \
	  $(sta_env) CORNER=$$corner OUT=$(STA)/merge $(STA_RUN) scripts/merge_path.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $$log || { echo "FAIL merge at $$corner: no verdict, see $$log"; status=1; }; \
	done; exit $$status

# layout digests
# Each level's final DEF and netlist by SHA-256, and each GDS layer by its shapes, sorted, so that dates
# and shape order do not count. 'digests' writes them under build; 'digests-check' compares them with
# the committed copy, and 'digests-commit' replaces that copy. 'digests-bad' moves one shape of the
# lane's GDS on M3 (30/0) in a copy and requires the comparison to fail on that layer alone.
DIGESTS := $(BUILD)/digests
DIGESTS_COMMITTED ?= views/layout_digests.txt
LAYOUT_DIGEST := python3 scripts/layout_digest.py
digest_levels := sfc_lane:$(LANE)/6_final.def:$(LANE)/6_final.v:$(LANE)/6_final.gds \
  sfc_top:$(TOP)/6_final.def:$(TOP)/6_final.v:$(TOP)/6_final.gds

.PHONY: digests digests-check digests-commit digests-bad
digests:
	@mkdir -p $(DIGESTS)
	$(LAYOUT_DIGEST) write $(DIGESTS)/layout_digests.txt $(digest_levels) > $(DIGESTS)/digests.log

digests-check: digests
	$(LAYOUT_DIGEST) compare $(DIGESTS_COMMITTED) $(DIGESTS)/layout_digests.txt

digests-commit: digests
	cp $(DIGESTS)/layout_digests.txt $(DIGESTS_COMMITTED)

digests-bad: digests
	@mkdir -p $(DIGESTS)/bad
	python3 scripts/gds_move_shape.py $(LANE)/6_final.gds $(DIGESTS)/bad/sfc_lane.gds 30/0 > $(DIGESTS)/bad/move.log
	$(LAYOUT_DIGEST) write $(DIGESTS)/bad/layout_digests.txt sfc_lane:$(LANE)/6_final.def:$(LANE)/6_final.v:$(DIGESTS)/bad/sfc_lane.gds \
	  sfc_top:$(TOP)/6_final.def:$(TOP)/6_final.v:$(TOP)/6_final.gds > $(DIGESTS)/bad/digests.log
	@if $(LAYOUT_DIGEST) compare $(DIGESTS)/layout_digests.txt $(DIGESTS)/bad/layout_digests.txt > $(DIGESTS)/bad/compare.log; then \
	  echo "FAIL digests-bad: a shape moved on the lane's M3 passed the comparison"; exit 1; \
	fi; \
	rows=$$(grep -c '^differs ' $(DIGESTS)/bad/compare.log); \
	if [ "$$rows" = 1 ] && grep -q '^differs sfc_lane gds layer 30/0: ' $(DIGESTS)/bad/compare.log; then \
	  cat $(DIGESTS)/bad/move.log; echo "PASS digests-bad: $$(grep '^FAIL' $(DIGESTS)/bad/compare.log)"; \
	else \
	  echo "FAIL digests-bad: the comparison did not fail on the lane's layer 30/0 alone"; cat $(DIGESTS)/bad/compare.log; exit 1; \
	fi
