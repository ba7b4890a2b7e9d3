STA := $(BUILD)/sta
STA_RUN := sta -no_init -exit -threads 2
STA_OPENROAD := openroad -exit -no_init -threads 2

# final layouts; each can be pointed at an earlier stage on the command line
STA_LANE_NETLIST ?= $(BUILD)/sfc_lane/6_final.v
STA_LANE_SPEF ?= $(BUILD)/sfc_lane/6_final.spef
STA_LANE_ODB ?= $(BUILD)/sfc_lane/6_final.odb
STA_TOP_NETLIST ?= $(BUILD)/sfc_top/6_final.v
STA_TOP_SPEF ?= $(BUILD)/sfc_top/6_final.spef
STA_TOP_ODB ?= $(BUILD)/sfc_top/6_final.odb
sta_env := LANE_NETLIST=$(STA_LANE_NETLIST) LANE_SPEF=$(STA_LANE_SPEF) \
  TOP_NETLIST=$(STA_TOP_NETLIST) TOP_SPEF=$(STA_TOP_SPEF)

# flat timing of the top, one mode and corner a session
# Each mode and corner is first timed with the lanes as their Liberty views, as in the top's own
# sign-off, and that session writes the port reference registers that the flat session then takes.
# The four modes and corners run side by side. Every session runs, and the target fails afterwards
# if one of them failed.
STA_LANE_VIEWS ?= $(VIEWS)

.PHONY: sta-flat
sta-flat:
	@mkdir -p $(STA)/flat
	@for mode in func shift; do for corner in SS FF; do \
	  name=sfc_top_$${mode}_$$(echo $$corner | tr A-Z a-z); \
	  rm -f $(STA)/flat/$${name}_reference.pins $(STA)/flat/$${name}_views_lanes.tsv $(STA)/flat/$${name}.status; \
	  ( status=0; for session in views flat; do \
	      if [ $$session = views ]; then \
	        stem=$${name}_views; view=$(STA_LANE_VIEWS)/sfc_lane_$$(echo $$corner | tr A-Z a-z).lib; \
	      else \
	        stem=$$name; view=; \
	      fi; \
	      $(sta_env) LANE_VIEW=$$view MODE=$$mode CORNER=$$corner OUT=$(STA)/flat \
	        $(STA_RUN) scripts/flat_timing.tcl > $(STA)/flat/$$stem.log 2>&1 || status=1; \
	      grep -E '^(PASS|FAIL|OPEN) ' $(STA)/flat/$$stem.log || { echo "FAIL $$stem: no verdict, see $(STA)/flat/$$stem.log"; status=1; }; \
	    done; echo $$status > $(STA)/flat/$$name.status ) & \
	done; done; wait; \
	cat $(STA)/flat/sfc_top_*.txt 2>/dev/null; \
	for mode in func shift; do for corner in ss ff; do \
	  [ "$$(cat $(STA)/flat/sfc_top_$${mode}_$$corner.status 2>/dev/null)" = 0 ] || exit 1; \
	done; done

# clock trees of both levels at every corner
.PHONY: sta-clocks
sta-clocks:
	@mkdir -p $(STA)/clocks
	@status=0; for level in sfc_lane sfc_top; do for corner in SS TT FF; do \
	  name=$${level}_$$(echo $$corner | tr A-Z a-z); \
	  $(sta_env) LEVEL=$$level CORNER=$$corner OUT=$(STA)/clocks \
	    $(STA_RUN) scripts/clock_tree.tcl > $(STA)/clocks/$$name.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $(STA)/clocks/$$name.log || { echo "FAIL $$name: no verdict, see $(STA)/clocks/$$name.log"; status=1; }; \
	done; done; \
	cat $(STA)/clocks/*.txt 2>/dev/null; exit $$status

# SLVT share of the final databases
.PHONY: sta-vt
sta-vt:
	@mkdir -p $(STA)/vt
	LANE_ODB=$(STA_LANE_ODB) TOP_ODB=$(STA_TOP_ODB) OUT=$(STA)/vt $(STA_OPENROAD) scripts/vt_share.tcl

# power of the workload and of BIST on all 20 macros
# Both windows come from one gate-level build of the final netlists, with the cells' models taken from
# the typical Liberty. The layouts' files are inputs by content only, through a stamp, so that these
# targets never start a layout stage.
POWER := $(STA)/power
power_sources := $(POWER)/cells.v tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
  $(STA_LANE_NETLIST) $(STA_TOP_NETLIST) tb/sfc_tb.sv tb/sfc_power_tb.sv

$(POWER)/cells.v: scripts/power_cells.tcl
	@mkdir -p $(@D)
	CELLS_OUT=$@ yosys -q -l $(POWER)/cells.log -c scripts/power_cells.tcl

$(POWER)/sim.stamp: $(POWER)/cells.v FORCE
	@scripts/stamp.sh $@ $(power_sources)

# Verilator drops signals whose names begin with an underscore from its traces, and most of the
# netlists' cells and nets are named so.
$(POWER)/obj/sim: $(POWER)/sim.stamp
	verilator --binary --timing -j 2 --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	  --top-module sfc_power_tb -Mdir $(POWER)/obj -o sim $(power_sources) > $(POWER)/build.log 2>&1 \
	  || { tail -n 20 $(POWER)/build.log; exit 1; }

# The files are renamed only once both runs have passed, so that a failed run leaves none behind.
$(POWER)/%_start.saif $(POWER)/%_end.saif &: $(POWER)/obj/sim
	$(POWER)/obj/sim +test=$* +period_ns=1.0 +stop=start +dump=$(POWER)/$*_start.part > $(POWER)/$*_start.log 2>&1
	$(POWER)/obj/sim +test=$* +period_ns=1.0 +stop=end +dump=$(POWER)/$*_end.part > $(POWER)/$*_end.log 2>&1
	@! grep -q 'BENCH FAIL' $(POWER)/$*_start.log $(POWER)/$*_end.log
	@grep 'POWER WINDOW' $(POWER)/$*_end.log
	mv $(POWER)/$*_start.part $(POWER)/$*_start.saif
	mv $(POWER)/$*_end.part $(POWER)/$*_end.saif

$(POWER)/%.saif: $(POWER)/%_start.saif $(POWER)/%_end.saif scripts/saif_window.py
	python3 scripts/saif_window.py $(POWER)/$*_start.saif $(POWER)/$*_end.saif $@

.PHONY: sta-power
sta-power: $(POWER)/workload.saif $(POWER)/bist.saif
	$(sta_env) CORNER=TT WORKLOAD_SAIF=$(POWER)/workload.saif BIST_SAIF=$(POWER)/bist.saif \
	  WORKLOAD_LOG=$(POWER)/workload_end.log BIST_LOG=$(POWER)/bist_end.log OUT=$(POWER) \
	  $(STA_RUN) scripts/power_peak.tcl > $(POWER)/power_peak.log 2>&1; status=$$?; \
	  grep -v '^Warning' $(POWER)/power_peak.log | tail -n 25; exit $$status

# bad inputs under tests/cases/sta; each must stop its script with its own message
# the power cases read the workload's activity window
.PHONY: sta-bad
sta-bad: $(POWER)/workload.saif $(POWER)/bist.saif
	$(sta_env) OUT=$(STA)/bad LANE_ODB=$(STA_LANE_ODB) TOP_ODB=$(STA_TOP_ODB) POWER=$(POWER) bash scripts/sta_bad.sh

# power by group of both levels, on sign-off's activity of the locked bench's workload
# The lane runs first, since the top counts each lane at the lane's total.
POWER_GROUPS := $(STA)/power_groups
POWER_GROUPS_LANE_ACTIVITY ?= $(BUILD)/signoff/sfc_lane/activity/activity.tcl
POWER_GROUPS_TOP_ACTIVITY ?= $(BUILD)/signoff/sfc_top/activity/activity.tcl
POWER_GROUPS_LANE_VIEW ?= $(BUILD)/lane_views/sfc_lane_tt.lib

.PHONY: power-groups
power-groups:
	@mkdir -p $(POWER_GROUPS)
	@rm -f $(POWER_GROUPS)/*_groups.*
	@LEVEL=sfc_lane ODB=$(STA_LANE_ODB) SPEF=$(STA_LANE_SPEF) ACTIVITY=$(POWER_GROUPS_LANE_ACTIVITY) OUT=$(POWER_GROUPS) \
	  $(STA_OPENROAD) scripts/power_groups.tcl > $(POWER_GROUPS)/sfc_lane.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(POWER_GROUPS)/sfc_lane.log || echo "FAIL sfc_lane: no verdict, see $(POWER_GROUPS)/sfc_lane.log"; \
	  [ $$status = 0 ]
	@LEVEL=sfc_top ODB=$(STA_TOP_ODB) SPEF=$(STA_TOP_SPEF) ACTIVITY=$(POWER_GROUPS_TOP_ACTIVITY) OUT=$(POWER_GROUPS) \
	  LANE_VIEW=$(POWER_GROUPS_LANE_VIEW) LANE_GROUPS=$(POWER_GROUPS)/sfc_lane_groups.tsv \
	  $(STA_OPENROAD) scripts/power_groups.tcl > $(POWER_GROUPS)/sfc_top.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(POWER_GROUPS)/sfc_top.log || echo "FAIL sfc_top: no verdict, see $(POWER_GROUPS)/sfc_top.log"; \
	  [ $$status = 0 ]
	@cat $(POWER_GROUPS)/sfc_lane_groups.txt $(POWER_GROUPS)/sfc_top_groups.txt
