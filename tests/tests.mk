SIGNOFF_CONFIG = signoff/$(TOP).toml
SIM_DIR = $(BUILD)/sim
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
VIEW_FILES = $(sort $(wildcard views/*.v)) $(sort $(wildcard views/cells/*.v))

.PHONY: four-state bench sim signoff signoff-early ci

# FOUR-STATE RESET CHECK
four-state:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RTL_FILES) $(VIEW_FILES) tests/tb_four_state.sv > $(SIM_DIR)/four_state.f
	@$(SIMULATE) $(SIM_DIR)/four_state.f --top tb_four_state > $(SIM_DIR)/four_state.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/four_state.log; exit 1; }
	@grep -q "four-state: 1 passed, 0 failed" $(SIM_DIR)/four_state.log || { tail -20 $(SIM_DIR)/four_state.log; exit 1; }
	@tail -1 $(SIM_DIR)/four_state.log

# BENCH ON THE RTL, ONE RUN
# make sim TEST="+test=workload"
TEST ?= +test=workload
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RTL_FILES) $(VIEW_FILES) $(BENCH_FILES) > $(SIM_DIR)/bench.f
	$(SIMULATE) $(SIM_DIR)/bench.f --top tb_$(TOP) $(TEST) +period_ns=0.943

# SIGN-OFF
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_3_place.def --out $(BUILD)/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(TOP)
