GATES := $(BUILD)/gates
GATES_TOP ?= $(BUILD)/sfc_top/6_final.v
GATES_LANE ?= $(BUILD)/sfc_lane/6_final.v
GATES_DOC ?= doc/test
# the top's list as its stitch latch stage left it
GATES_TOP_LIST ?= $(dir $(GATES_TOP))5_6_scan_chains.txt
GATES_LANE_LIST ?= $(dir $(GATES_LANE))scan_chains.txt
gates_env := GATES_DIR=$(GATES) GATES_TOP=$(GATES_TOP) GATES_LANE=$(GATES_LANE) GATES_EXPECT=$(GATES)/expect
# GATES_DESCRIBED=1 runs a bench on the description already written, so that benches can run side by
# side without writing it again each
gates_description := $(if $(GATES_DESCRIBED),,gates-description)

# chain and TAP register description, and the benches' expectations
.PHONY: gates-description gates-scan gates-bist gates-four-state gates-bad
gates-description:
	@mkdir -p $(GATES)
	python3 scripts/scan_description.py --top $(GATES_TOP) --lane $(GATES_LANE) \
	  --chains-out $(GATES_DOC)/scan_chains.json --tap-out $(GATES_DOC)/tap_registers.json \
	  --rst-out $(GATES_DOC)/description.rst --bench-dir $(GATES)/expect \
	  --intended sfc_top=$(GATES_TOP_LIST) sfc_lane=$(GATES_LANE_LIST) \
	  > $(GATES)/description.log; status=$$?; cat $(GATES)/description.log; exit $$status

gates-scan: $(gates_description)
	$(gates_env) bash scripts/gates_sim.sh scan_shift good +expect=$(GATES)/expect/scan_expect.txt

# a clean run, then a stuck bit in run store 1 of lane 2, whose flag the description names and which
# must be the only flag
STUCK_MACRO := u_lane2.u_ram1.u_macro
flag_of := import json, sys; print(*[flag["flag"] for flag in json.load(open(sys.argv[1]))["bist"]["fail_flags"] if flag["instance"] == sys.argv[2]])

gates-bist: $(gates_description)
	$(gates_env) bash scripts/gates_sim.sh bist good
	flag=$$(python3 -c '$(flag_of)' $(GATES_DOC)/tap_registers.json $(STUCK_MACRO)); \
	  if [ -z "$$flag" ]; then echo "FAIL bist: the description names no fail flag of $(STUCK_MACRO)"; exit 1; fi; \
	  $(gates_env) bash scripts/gates_sim.sh bist stuck_flag$$flag +stuck_macro=$(STUCK_MACRO) +stuck_bit=17 +expect_fail=$$flag

gates-four-state: $(gates_description)
	$(gates_env) bash scripts/gates_sim.sh four_state good

gates-bad: $(gates_description)
	$(gates_env) GATES_DOC=$(GATES_DOC) bash scripts/gates_bad.sh

# largest head latency over every top bench run, from a probe bound into the top
HEAD_LATENCY := $(BUILD)/head_latency

.PHONY: bench-head-latency
bench-head-latency:
	HEAD_LATENCY_DIR=$(HEAD_LATENCY) bash scripts/head_latency.sh

# every output of sfc_top and sfc_lane, cycle by cycle over both benches' runs, against release 1.0
CYCLE_COMPARE := $(BUILD)/cycle_compare

.PHONY: bench-compare bench-compare-bad
bench-compare:
	CYCLE_COMPARE_DIR=$(CYCLE_COMPARE) bash scripts/cycle_compare.sh good

bench-compare-bad:
	CYCLE_COMPARE_DIR=$(CYCLE_COMPARE) bash scripts/cycle_compare.sh bad

# staging fifo and kind store rows 90 and 163 over every top bench run, from a probe bound into sfc_outbuf
KIND_STORE := $(BUILD)/kind_store

.PHONY: bench-kind-store
bench-kind-store:
	KIND_STORE_DIR=$(KIND_STORE) bash scripts/kind_store_probe.sh
