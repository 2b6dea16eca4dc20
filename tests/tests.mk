SIGNOFF_CONFIG = signoff/$(TOP)_1200.toml
SIM_DIR = $(BUILD)/sim
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
VIEW_FILES = $(sort $(wildcard views/*.v)) $(sort $(wildcard views/cells/*.v))

.PHONY: four-state bench sim signoff signoff-early macro-duty

# FOUR-STATE RESET CHECK
# Once with clk running through the resets, once with the two edges of clk in
# reset that the interface asks for, released with clk stopped.
RESET_EDGES = 2
four-state:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RTL_FILES) $(VIEW_FILES) tests/tb_four_state.sv > $(SIM_DIR)/four_state.f
	@for run in running:"" edges:+reset_edges=$(RESET_EDGES); do \
	    name=$${run%%:*}; args=$${run#*:}; log=$(SIM_DIR)/four_state_$$name.log; \
	    $(SIMULATE) $(SIM_DIR)/four_state.f --top tb_four_state $$args > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep -q "four-state: 1 passed, 0 failed" $$log || { tail -20 $$log; exit 1; }; \
	    echo "$$name: $$(tail -1 $$log)"; \
	done

# BENCH ON THE RTL, ONE RUN
# make sim TEST="+test=workload"
TEST ?= +test=workload
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RTL_FILES) $(VIEW_FILES) $(BENCH_FILES) > $(SIM_DIR)/bench.f
	$(SIMULATE) $(SIM_DIR)/bench.f --top tb_$(TOP) $(TEST) +period_ns=0.943

# MACRO ENABLE DUTY
# Cycles in which each macro is enabled on the power workload at 833 ps,
# from a counter bound to the macro models
macro-duty:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RTL_FILES) $(VIEW_FILES) $(BENCH_FILES) tests/macro_duty.sv > $(SIM_DIR)/macro_duty.f
	@$(SIMULATE) $(SIM_DIR)/macro_duty.f --top tb_$(TOP) +test=workload +period_ns=0.833 > $(SIM_DIR)/macro_duty.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/macro_duty.log; exit 1; }
	@grep -q "BENCH PASS" $(SIM_DIR)/macro_duty.log || { tail -20 $(SIM_DIR)/macro_duty.log; exit 1; }
	@n=$$(grep -c "^macro duty" $(SIM_DIR)/macro_duty.log); \
	if [ "$$n" -ne 13 ]; then echo "macro-duty: $$n of 13 macros counted"; exit 1; fi
	@grep "^macro duty" $(SIM_DIR)/macro_duty.log | sed 's/tb_$(TOP)\.dut\.//; s/\.u_duty//'

# CLOCK GATE DUTY IN THE POWER WINDOW
# Cycles in which each clock gate is enabled between the workload's window
# figures, a check of the gate duty that the breakdown reads from the power
# run's activity. make gate-duty [DUTY_TEST="+test=workload +period_ns=0.833"]
DUTY_TEST ?= +test=workload +period_ns=0.833
gate-duty:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(RTL_FILES) $(VIEW_FILES) $(BENCH_FILES) tests/macro_duty.sv > $(SIM_DIR)/gate_duty.f
	@$(SIMULATE) $(SIM_DIR)/gate_duty.f --top tb_$(TOP) $(DUTY_TEST) > $(SIM_DIR)/gate_duty_window.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/gate_duty_window.log; exit 1; }
	@from=$$(awk '$$1 == "FIGURE" && $$2 == "power_from_ns" {print $$3}' $(SIM_DIR)/gate_duty_window.log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "power_to_ns" {print $$3}' $(SIM_DIR)/gate_duty_window.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "gate-duty: the workload printed no power window"; exit 1; }; \
	echo "gate-duty: window $$from to $$to ns"; \
	$(SIMULATE) $(SIM_DIR)/gate_duty.f --top tb_$(TOP) $(DUTY_TEST) +duty_from_ns=$$from +duty_to_ns=$$to \
	    > $(SIM_DIR)/gate_duty.log 2>&1 || { tail -20 $(SIM_DIR)/gate_duty.log; exit 1; }
	@grep -q "BENCH PASS" $(SIM_DIR)/gate_duty.log || { tail -20 $(SIM_DIR)/gate_duty.log; exit 1; }
	@n=$$(grep -c "^gate duty" $(SIM_DIR)/gate_duty.log); \
	if [ "$$n" -ne 100 ]; then echo "gate-duty: $$n of 100 clock gates counted"; exit 1; fi
	@grep "^gate duty" $(SIM_DIR)/gate_duty.log | sed 's/tb_$(TOP)\.dut\.//; s/\.u_duty//' \
	    | awk '{printf "%s,%d,%d,%.2f\n", $$3, $$4, $$7, 100.0 * $$7 / $$4}' | sed 's/:,/,/' > $(SIM_DIR)/gate_duty.csv
	@echo "gate-duty: 100 clock gates, $(SIM_DIR)/gate_duty.csv (gate, cycles, enabled, %)"

# SIGN-OFF
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# The release from a clean checkout: the 1.2 layout is rebuilt first from its
# commit (the start of the grade's pin-place check), then this layout to
# GDS. The one layout gets a whole sign-off run at each grade, 1.2 GHz first,
# and the project's own checks. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change of figures.
SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)
SIGNOFF_FLAGS ?=
SIGNOFF_GRADES = $(TOP)_1200 $(TOP)
OWN_CHECKS = four-state scan-shift clocks-final targets-final scan-tail
# The checkerboard reading is a run of power and drop alone at each grade, so
# it goes on beside the whole runs.
signoff: release-1.2-def final
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(MAKE) --no-print-directory signoff-checkerboard > $(BUILD)/signoff/signoff-checkerboard.log 2>&1 & \
	checkerboard=$$!; \
	for config in $(SIGNOFF_GRADES); do \
	    out=$(BUILD)/signoff/$$config; \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $$out > $$out.log 2>&1; \
	    verdict=$$(grep '^SIGNOFF' $$out.log | tail -1); \
	    echo "sign-off $$config: $${verdict:-no verdict}"; \
	    case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) failed="$$failed $$config";; esac; \
	done; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1; then \
	        echo "$$check: passed"; \
	    else \
	        echo "$$check: FAILED (see $(BUILD)/signoff/$$check.log)"; failed="$$failed $$check"; \
	    fi; \
	done; \
	if wait $$checkerboard; then \
	    echo "signoff-checkerboard: passed"; \
	else \
	    echo "signoff-checkerboard: FAILED (see $(BUILD)/signoff/signoff-checkerboard.log)"; \
	    failed="$$failed signoff-checkerboard"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

# Early sign-off of both grades on the placed layout
signoff-early: place
	@for config in $(SIGNOFF_GRADES); do \
	    signoff run signoff/$$config.toml --early $(FLOW_DIR)/3_3_place.def --out $(BUILD)/signoff/early_$$config; \
	done

# SCAN SHIFT ON THE FINAL NETLIST
# make scan-shift [LAYOUT_DIR=build/flow]
LAYOUT_DIR ?= $(FLOW_DIR)
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS = $(foreach vt,LVT SLVT,$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))

$(SIM_DIR)/cells.v:
	@mkdir -p $(SIM_DIR)
	$(CELL_MODELS) $@ $(CELL_LIBS) > $(SIM_DIR)/cells.log 2>&1

$(SIM_DIR)/clock_gates.v: tests/icg_models.py
	@mkdir -p $(SIM_DIR)
	python3 tests/icg_models.py $@

scan-shift: $(SIM_DIR)/cells.v $(SIM_DIR)/clock_gates.v
	@printf '%s\n' $(LAYOUT_DIR)/final.v $(SIM_DIR)/cells.v $(SIM_DIR)/clock_gates.v tests/physical_cells.v \
	    $(sort $(wildcard views/*.v)) tests/tb_scan_shift.sv \
	    > $(SIM_DIR)/scan_shift.f
	@$(SIMULATE) $(SIM_DIR)/scan_shift.f --top tb_scan_shift +chains=$(LAYOUT_DIR)/scan_chains.txt \
	    > $(SIM_DIR)/scan_shift.log 2>&1 || { tail -30 $(SIM_DIR)/scan_shift.log; exit 1; }
	@grep -q "scan-shift: 1 passed, 0 failed" $(SIM_DIR)/scan_shift.log || { tail -30 $(SIM_DIR)/scan_shift.log; exit 1; }
	@tail -1 $(SIM_DIR)/scan_shift.log

# IR DROP WITH THE REQUIREMENTS' MACRO POWER
# The macros' own Liberty power is dropped from run-time copies of their
# views, so each macro counts only the limits' macro_mw.
macro-power-views:
	python3 flow/macro_power_views.py $(BUILD)/views

signoff-ir-requirements: macro-power-views
	signoff run $(SIGNOFF_CONFIG) -D macro_lib_dir=$(BUILD)/views --only power,ir --out $(BUILD)/signoff/ir_requirements
