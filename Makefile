export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

PLATFORM := $(FLOW_HOME)/platforms/asap7
BUILD := build
SYNTH := $(BUILD)/synth

.DEFAULT_GOAL := all

# synthesis
# The slow corner Liberty is unzipped under build at run time. SYNTH_VT lists the flavors that
# ABC may use, SYNTH_FLOP_VT the flops' own.
export SYNTH_VT ?= RVT LVT
export SYNTH_FLOP_VT ?= RVT
export SYNTH_DELAY ?= 800
export SYNTH_RTL ?= rtl
export SYNTH_LIB_DIR := $(SYNTH)/lib

synth_gz := $(foreach vt,$(SYNTH_VT),$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib.gz))
synth_libs := $(patsubst $(PLATFORM)/lib/NLDM/%.gz,$(SYNTH_LIB_DIR)/%,$(synth_gz))
rtl := $(wildcard rtl/*.sv)
# the lane's synthesis reads only the modules below sfc_lane, which its design file lists
lane_rtl := $(shell python3 -c 'import json; print(*json.load(open("designs/sfc_lane.json"))["files"])')
$(if $(lane_rtl),,$(error designs/sfc_lane.json lists no lane sources))

$(SYNTH_LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# SORT_BLOCK=N on the command line synthesizes a variant of the lane under its own name
lane_netlist := $(SYNTH)/sfc_lane$(if $(SORT_BLOCK),_sb$(SORT_BLOCK))
synth_scripts := flow/synth/libraries.tcl flow/synth/map.tcl flow/synth/delay.abc

$(lane_netlist).stamp: FORCE
	@scripts/stamp.sh $@ flow/synth/sfc_lane.tcl $(synth_scripts) $(lane_rtl) -- $(SORT_BLOCK) $(SYNTH_VT) $(SYNTH_FLOP_VT) $(SYNTH_DELAY) $(TOOLS_ID)

$(SYNTH)/sfc_top.stamp: FORCE
	@scripts/stamp.sh $@ flow/synth/sfc_top.tcl $(synth_scripts) $(rtl) -- $(SYNTH_VT) $(SYNTH_FLOP_VT) $(SYNTH_DELAY) $(TOOLS_ID)

$(lane_netlist).v: $(lane_netlist).stamp $(synth_libs)
	SYNTH_OUT=$(lane_netlist) SORT_BLOCK=$(SORT_BLOCK) yosys -q -l $(lane_netlist).log -c flow/synth/sfc_lane.tcl
	@cat $(lane_netlist).cells.txt

$(SYNTH)/sfc_top.v: $(SYNTH)/sfc_top.stamp $(synth_libs)
	SYNTH_OUT=$(SYNTH)/sfc_top yosys -q -l $(SYNTH)/sfc_top.log -c flow/synth/sfc_top.tcl
	@cat $(SYNTH)/sfc_top.cells.txt

.PHONY: synth-lane synth-top
synth-lane: $(lane_netlist).v
synth-top: $(SYNTH)/sfc_top.v

# cells, flops and clock gates of each of the top's units in the flat netlist
.PHONY: unit-cells
unit-cells: $(SYNTH)/sfc_top.v
	python3 scripts/unit_cells.py $< rtl/sfc_top.sv

include flow/lane.mk
include flow/top.mk
include flow/gates.mk
include flow/sta.mk
include flow/handoff.mk

# hand-off views of both levels: GDS, abstract, Liberty, netlist, SPEF and SDC
.PHONY: all
all: $(LANE)/6_final.gds lane-views $(TOP)/6_final.gds top-views handoff

# the full sign-off: every level rebuilt to GDS, signoff at both levels and the project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

# continuous integration: the test command that the README names
.PHONY: ci
ci:
	bash scripts/ci.sh

# small layout pictures of the routed levels for runs/
.PHONY: pictures
pictures: $(LANE)/6_final.odb $(TOP)/6_final.odb
	@mkdir -p $(BUILD)/pictures
	for level in sfc_lane sfc_top; do \
	  ODB=$(BUILD)/$$level/6_final.odb DUMP=$(BUILD)/pictures/$$level.txt openroad -exit -no_init -threads 2 scripts/layout_dump.tcl > $(BUILD)/pictures/$$level.log && \
	  python3 scripts/layout_picture.py $(BUILD)/pictures/$$level.txt runs/$${level}_routed.png 600 || exit 1; \
	done
