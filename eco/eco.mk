# RELEASE 1.1: EVENTS REGISTER AND SPARE CELLS BY ECO
# The 1.0 sources stay as they are. The change is a patch applied to a copy of
# them, and the layout change is a script on the routed 1.0 database.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_CONFIG = signoff/$(TOP)_eco.toml
ECO_PATCH = eco/events.patch
ECO_SOURCES = $(RTL) $(sort $(wildcard model/*.sv tb/*.sv)) design.json $(ECO_PATCH) eco/relocate.py
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

define eco_stage
@mkdir -p $(ECO_STAMPS) $(ECO_SYNTH_DIR) $(ECO_FLOW_DIR)
@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
if [ -f $(3) ] && [ "$$hash" = "$$(cat $(ECO_STAMPS)/$(1) 2>/dev/null)" ]; then \
    echo "$(1): inputs unchanged"; \
else \
    echo "$(1): running"; \
    rm -f $(ECO_STAMPS)/$(1); \
    $(4) && echo $$hash > $(ECO_STAMPS)/$(1); \
fi
endef

.PHONY: eco-src eco-synth eco eco-picture

# PATCHED SOURCES
eco-src:
	$(call eco_stage,eco-src,$(ECO_SOURCES),$(ECO_SRC)/design.json, \
	    rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) \
	    && cp -r rtl model tb design.json $(ECO_SRC)/ \
	    && patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH) \
	    && python3 eco/relocate.py $(ECO_SRC))

# SYNTHESIS OF THE PATCHED RTL
# The reference for the equivalence check of the changed netlist.
eco-synth: SYNTH_DIR = $(ECO_SYNTH_DIR)
eco-synth: eco-src
	$(call eco_stage,eco-synth,$(ECO_STAMPS)/eco-src tools/synth.tcl $(SDC_SYNTH) tools/tools.mk,$(ECO_SYNTH_DIR)/$(TOP).v, \
	    $(SYNTHESIZE) $(ECO_SYNTH_DIR) $(SDC_FUNC) $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1)

# LAYOUT CHANGE ON THE ROUTED 1.0 DATABASE
ECO_SCRIPTS = eco/eco.tcl eco/netlist.tcl eco/place.tcl eco/route.tcl eco/final.tcl
ECO_INPUTS = $(STAMPS)/final $(FLOW_DIR)/scan_chains.txt $(FLOW_COMMON) $(ECO_SCRIPTS) flow/gds_merge.py
eco: final
	$(call eco_stage,eco,$(ECO_INPUTS),$(ECO_FLOW_DIR)/final.gds, \
	    $(LAYOUT) eco/eco.tcl > $(ECO_FLOW_DIR)/eco.log 2>&1 \
	    && klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO_FLOW_DIR)/final.def -rd gds_file=$(ECO_FLOW_DIR)/final.gds \
	       > $(ECO_FLOW_DIR)/gds.log 2>&1)

eco-picture: eco
	@DEF_IN=$(ECO_FLOW_DIR)/final.def PNG_OUT=$(ECO_FLOW_DIR)/final.png \
	    python3 flow/picture.py > $(ECO_FLOW_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO_FLOW_DIR)/picture.log; exit 1; }
	@echo "picture: $(ECO_FLOW_DIR)/final.png"

# SIGN-OFF OF THE ECO
# The whole sign-off run on the changed layout, then the project's own checks
# on the patched sources and the changed netlist.
ECO_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)_eco
ECO_OWN_CHECKS = eco-four-state eco-scan-shift eco-clocks-final eco-targets-final
.PHONY: eco-signoff eco-bench $(ECO_OWN_CHECKS) eco-signoff-checkerboard

eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco_bench

eco-signoff: eco eco-synth
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(MAKE) --no-print-directory eco-signoff-checkerboard > $(BUILD)/signoff/eco-signoff-checkerboard.log 2>&1 & \
	checkerboard=$$!; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_OUT).log 2>&1; \
	verdict=$$(grep '^SIGNOFF' $(ECO_SIGNOFF_OUT).log | tail -1); \
	echo "ECO sign-off: $${verdict:-no verdict}"; \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) failed="$$failed sign-off";; esac; \
	for check in $(ECO_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1; then \
	        echo "$$check: passed"; \
	    else \
	        echo "$$check: FAILED (see $(BUILD)/signoff/$$check.log)"; failed="$$failed $$check"; \
	    fi; \
	done; \
	if wait $$checkerboard; then \
	    echo "eco-signoff-checkerboard: passed"; \
	else \
	    echo "eco-signoff-checkerboard: FAILED (see $(BUILD)/signoff/eco-signoff-checkerboard.log)"; \
	    failed="$$failed eco-signoff-checkerboard"; \
	fi; \
	if [ -n "$$failed" ]; then echo "ECO sign-off: failed:$$failed"; exit 1; fi; \
	echo "ECO sign-off: every check passed"

eco-four-state: eco-src
	@$(MAKE) --no-print-directory four-state SIM_DIR=$(ECO_DIR)/sim \
	    RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))")"

eco-scan-shift: eco
	@$(MAKE) --no-print-directory scan-shift LAYOUT_DIR=$(ECO_FLOW_DIR) SIM_DIR=$(ECO_DIR)/sim

eco-clocks-final: eco
	@DESIGN_DB=$(ECO_FLOW_DIR)/final.odb SPEF=$(ECO_FLOW_DIR)/final.spef $(LAYOUT) flow/check_clocks.tcl \
	    > $(ECO_FLOW_DIR)/check_clocks_final.log 2>&1 \
	    || { grep CLOCKS $(ECO_FLOW_DIR)/check_clocks_final.log; tail -5 $(ECO_FLOW_DIR)/check_clocks_final.log; exit 1; }
	@grep CLOCKS $(ECO_FLOW_DIR)/check_clocks_final.log

eco-targets-final: eco
	@DESIGN_DB=$(ECO_FLOW_DIR)/final.odb $(LAYOUT) flow/check_targets.tcl > $(ECO_FLOW_DIR)/check_targets_final.log 2>&1 \
	    || { tail -20 $(ECO_FLOW_DIR)/check_targets_final.log; exit 1; }
	@tail -1 $(ECO_FLOW_DIR)/check_targets_final.log

eco-signoff-checkerboard: eco
	@mkdir -p $(BUILD)/signoff
	@out=$(BUILD)/signoff/checkerboard_eco; \
	signoff run $(ECO_CONFIG) -D bump_reading=_checkerboard --only power,ir --out $$out > $$out.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|SIGNOFF)' $$out.log | tail -5; \
	[ $$status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' $$out.log && ! grep -q '^FAIL' $$out.log
