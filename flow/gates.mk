GATES := $(BUILD)/gates
GATES_TOP ?= $(BUILD)/sfc_top/6_final.v
GATES_LANE ?= $(BUILD)/sfc_lane/6_final.v
GATES_DOC ?= doc/test
GATES_TOP_LIST ?= $(dir $(GATES_TOP))scan_chains.txt
GATES_LANE_LIST ?= $(dir $(GATES_LANE))scan_chains.txt
gates_env := GATES_DIR=$(GATES) GATES_TOP=$(GATES_TOP) GATES_LANE=$(GATES_LANE) GATES_EXPECT=$(GATES)/expect

# chain and TAP register description, and the benches' expectations
.PHONY: gates-description gates-scan gates-bist gates-four-state gates-bad
gates-description:
	@mkdir -p $(GATES)
	python3 scripts/scan_description.py --top $(GATES_TOP) --lane $(GATES_LANE) \
	  --chains-out $(GATES_DOC)/scan_chains.json --tap-out $(GATES_DOC)/tap_registers.json \
	  --bench-dir $(GATES)/expect \
	  --intended sfc_top=$(GATES_TOP_LIST) sfc_lane=$(GATES_LANE_LIST) \
	  > $(GATES)/description.log; status=$$?; cat $(GATES)/description.log; exit $$status

gates-scan: gates-description
	$(gates_env) bash scripts/gates_sim.sh scan_shift good +expect=$(GATES)/expect/scan_expect.txt

# a clean run, then a stuck bit in macro 9 (lane 2, run store 1), which must be the only flag
gates-bist: gates-description
	$(gates_env) bash scripts/gates_sim.sh bist good
	$(gates_env) bash scripts/gates_sim.sh bist stuck_macro9 +stuck_macro=u_lane2.u_ram1.u_macro +stuck_bit=17 +expect_fail=9

gates-four-state: gates-description
	$(gates_env) bash scripts/gates_sim.sh four_state good

gates-bad: gates-description
	$(gates_env) GATES_DOC=$(GATES_DOC) bash scripts/gates_bad.sh
