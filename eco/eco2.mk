# RELEASE 1.2: BACKPRESSURE BY A METAL-ONLY ECO
# The 1.0 and 1.1 sources and scripts stay as they are. The change is a
# second patch applied after the 1.1 patch to a copy, and the layout change is
# a script on the routed 1.1 database that uses spare cells alone.
ECO2_DIR = $(BUILD)/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_FLOW_DIR = $(ECO2_DIR)/flow
ECO2_STAMPS = $(ECO2_DIR)/stamps
ECO2_CONFIG = signoff/$(TOP)_eco2.toml
ECO2_PATCHES = $(ECO_PATCH) eco/backpressure.patch
ECO2_SOURCES = $(RTL) $(sort $(wildcard model/*.sv tb/*.sv)) design.json $(ECO2_PATCHES) eco/relocate.py
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))

define eco2_stage
@mkdir -p $(ECO2_STAMPS) $(ECO2_SYNTH_DIR) $(ECO2_FLOW_DIR)
@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
if [ -f $(3) ] && [ "$$hash" = "$$(cat $(ECO2_STAMPS)/$(1) 2>/dev/null)" ]; then \
    echo "$(1): inputs unchanged"; \
else \
    echo "$(1): running"; \
    rm -f $(ECO2_STAMPS)/$(1); \
    $(4) && echo $$hash > $(ECO2_STAMPS)/$(1); \
fi
endef

.PHONY: eco2-src eco2-synth eco2 eco2-picture def-hashes eco2-masks eco2-ir-maps

# PATCHED SOURCES
eco2-src:
	$(call eco2_stage,eco2-src,$(ECO2_SOURCES),$(ECO2_SRC)/design.json, \
	    rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) \
	    && cp -r rtl model tb design.json $(ECO2_SRC)/ \
	    && for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done \
	    && python3 eco/relocate.py $(ECO2_SRC))

# SYNTHESIS OF THE TWICE-PATCHED RTL
# The reference for the equivalence check of the changed netlist.
eco2-synth: SYNTH_DIR = $(ECO2_SYNTH_DIR)
eco2-synth: eco2-src
	$(call eco2_stage,eco2-synth,$(ECO2_RTL) tools/synth.tcl $(SDC_SYNTH) tools/tools.mk,$(ECO2_SYNTH_DIR)/$(TOP).v, \
	    $(SYNTHESIZE) $(ECO2_SYNTH_DIR) $(SDC_FUNC) $(ECO2_RTL) > $(ECO2_SYNTH_DIR)/synth.log 2>&1)

# METAL-ONLY CHANGE ON THE ROUTED 1.1 DATABASE
ECO2_SCRIPTS = eco/eco2.tcl eco/eco2_netlist.tcl eco/eco2_route.tcl eco/eco2_final.tcl eco/place.tcl
ECO2_INPUTS = $(ECO_STAMPS)/eco $(ECO_FLOW_DIR)/scan_chains.txt $(FLOW_COMMON) $(ECO2_SCRIPTS) flow/gds_merge.py
eco2: eco
	$(call eco2_stage,eco2,$(ECO2_INPUTS),$(ECO2_FLOW_DIR)/final.gds, \
	    $(LAYOUT) eco/eco2.tcl > $(ECO2_FLOW_DIR)/eco.log 2>&1 \
	    && klayout -zz -r flow/gds_merge.py -rd def_file=$(ECO2_FLOW_DIR)/final.def -rd gds_file=$(ECO2_FLOW_DIR)/final.gds \
	       > $(ECO2_FLOW_DIR)/gds.log 2>&1)

eco2-picture: eco2
	@DEF_IN=$(ECO2_FLOW_DIR)/final.def PNG_OUT=$(ECO2_FLOW_DIR)/final.png \
	    python3 flow/picture.py > $(ECO2_FLOW_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO2_FLOW_DIR)/picture.log; exit 1; }
	@echo "picture: $(ECO2_FLOW_DIR)/final.png"

# The final DEF of each release, as the run records quote them
def-hashes: eco2
	@for def in $(FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.def $(ECO2_FLOW_DIR)/final.def; do \
	    echo "DEF hash $$(sha256sum $$def | cut -c1-12) $$def"; \
	done

# SIGN-OFF OF RELEASE 1.2
# The whole sign-off run on the changed layout, then the project's own checks
# on the twice-patched sources and the changed netlist.
ECO2_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)_eco2
ECO2_OWN_CHECKS = eco2-four-state eco2-scan-shift eco2-clocks-final eco2-targets-final eco2-masks
.PHONY: eco2-signoff eco2-bench $(ECO2_OWN_CHECKS) eco2-signoff-checkerboard

eco2-bench: eco2-src
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco2_bench

eco2-signoff: eco2 eco2-synth
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(MAKE) --no-print-directory eco2-signoff-checkerboard > $(BUILD)/signoff/eco2-signoff-checkerboard.log 2>&1 & \
	checkerboard=$$!; \
	signoff run $(ECO2_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT) > $(ECO2_SIGNOFF_OUT).log 2>&1; \
	verdict=$$(grep '^SIGNOFF' $(ECO2_SIGNOFF_OUT).log | tail -1); \
	echo "1.2 sign-off: $${verdict:-no verdict}"; \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) failed="$$failed sign-off";; esac; \
	for check in $(ECO2_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1; then \
	        echo "$$check: passed"; \
	    else \
	        echo "$$check: FAILED (see $(BUILD)/signoff/$$check.log)"; failed="$$failed $$check"; \
	    fi; \
	done; \
	if wait $$checkerboard; then \
	    echo "eco2-signoff-checkerboard: passed"; \
	else \
	    echo "eco2-signoff-checkerboard: FAILED (see $(BUILD)/signoff/eco2-signoff-checkerboard.log)"; \
	    failed="$$failed eco2-signoff-checkerboard"; \
	fi; \
	if [ -n "$$failed" ]; then echo "1.2 sign-off: failed:$$failed"; exit 1; fi; \
	echo "1.2 sign-off: every check passed"

eco2-four-state: eco2-src
	@$(MAKE) --no-print-directory four-state SIM_DIR=$(ECO2_DIR)/sim \
	    RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO2_SRC)/design.json'))['files']))")"

eco2-scan-shift: eco2
	@$(MAKE) --no-print-directory scan-shift LAYOUT_DIR=$(ECO2_FLOW_DIR) SIM_DIR=$(ECO2_DIR)/sim

eco2-clocks-final: eco2
	@DESIGN_DB=$(ECO2_FLOW_DIR)/final.odb SPEF=$(ECO2_FLOW_DIR)/final.spef $(LAYOUT) flow/check_clocks.tcl \
	    > $(ECO2_FLOW_DIR)/check_clocks_final.log 2>&1 \
	    || { grep CLOCKS $(ECO2_FLOW_DIR)/check_clocks_final.log; tail -5 $(ECO2_FLOW_DIR)/check_clocks_final.log; exit 1; }
	@grep CLOCKS $(ECO2_FLOW_DIR)/check_clocks_final.log

eco2-targets-final: eco2
	@DESIGN_DB=$(ECO2_FLOW_DIR)/final.odb $(LAYOUT) flow/check_targets.tcl > $(ECO2_FLOW_DIR)/check_targets_final.log 2>&1 \
	    || { tail -20 $(ECO2_FLOW_DIR)/check_targets_final.log; exit 1; }
	@tail -1 $(ECO2_FLOW_DIR)/check_targets_final.log

eco2-signoff-checkerboard: eco2
	@mkdir -p $(BUILD)/signoff
	@out=$(BUILD)/signoff/checkerboard_eco2; \
	signoff run $(ECO2_CONFIG) -D bump_reading=_checkerboard --only power,ir --out $$out > $$out.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|SIGNOFF)' $$out.log | tail -5; \
	[ $$status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' $$out.log && ! grep -q '^FAIL' $$out.log

# Merged M1 and grid layers of the 1.1 and 1.2 GDS, the evidence behind the
# frozen check's list of nets with new V1 vias
eco2-masks: eco2
	@python3 eco/masks.py $(ECO_FLOW_DIR)/final.gds $(ECO2_FLOW_DIR)/final.gds > $(ECO2_FLOW_DIR)/masks.log 2>&1 \
	    || { cat $(ECO2_FLOW_DIR)/masks.log; exit 1; }
	@tail -1 $(ECO2_FLOW_DIR)/masks.log

# Drop maps of both rails from the whole sign-off run of 1.2
eco2-ir-maps:
	@for net in VDD VSS; do \
	    python3 flow/ir_map.py --supply $(IR_SUPPLY) $(ECO2_SIGNOFF_OUT)/ir/$$net.voltage.csv $(ECO2_FLOW_DIR)/ir_$$net.png || exit 1; \
	done
