TOP = tirano_prs
BUILD = build
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
STAMPS = $(FLOW_DIR)/stamps
RTL = $(sort $(wildcard rtl/*.v))
SDC_FUNC = constraints/$(TOP)_func.sdc
SDC_ALL = $(sort $(wildcard constraints/*.sdc))
MODES = func shift capture bist
FLOW_COMMON = flow/settings.tcl flow/read_kit.tcl $(SDC_ALL) tools/tools.mk

include tools/tools.mk

# A stage runs again only when the hash of its inputs differs from the one
# recorded by its last good run, or when its output is missing.
define stage
@mkdir -p $(STAMPS) $(SYNTH_DIR) $(FLOW_DIR)
@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
if [ -f $(3) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
    echo "$(1): inputs unchanged"; \
else \
    echo "$(1): running"; \
    rm -f $(STAMPS)/$(1); \
    $(4) && echo $$hash > $(STAMPS)/$(1); \
fi
endef

.PHONY: synth floorplan place ci-flow constraints equivalence targets

# SYNTHESIS
SYNTH_INPUTS = $(RTL) tools/synth.tcl $(SDC_ALL) tools/tools.mk
synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_DIR)/$(TOP).v, \
	    $(SYNTHESIZE) $(SYNTH_DIR) $(SDC_FUNC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    && sed -e '/^source constraints/{r constraints/$(TOP)_interface.sdc' -e 'd;}' $(SDC_FUNC) > $(SYNTH_DIR)/$(TOP).sdc)

# FLOORPLAN, POWER GRID AND SCAN SWAP
FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(TOP).v $(FLOW_COMMON) flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_DIR)/2_3_scan.odb, \
	    $(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/2_1_floorplan.log 2>&1 \
	    && $(LAYOUT) flow/power_grid.tcl > $(FLOW_DIR)/2_2_power_grid.log 2>&1 \
	    && $(LAYOUT) flow/scan_swap.tcl > $(FLOW_DIR)/2_3_scan.log 2>&1)

# PLACEMENT
PLACE_INPUTS = $(STAMPS)/floorplan $(FLOW_COMMON) flow/place.tcl flow/picture.tcl flow/power_sources.py
place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(FLOW_DIR)/3_3_place.def, \
	    $(LAYOUT) flow/place.tcl > $(FLOW_DIR)/3_place.log 2>&1 \
	    && DEF_IN=$(FLOW_DIR)/3_3_place.def PNG_OUT=$(FLOW_DIR)/3_3_place.png QT_QPA_PLATFORM=offscreen \
	       openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/3_picture.log 2>&1 \
	    && python3 flow/power_sources.py $(FLOW_DIR)/3_3_place.def flow)

# CHECKS
# Every mode file must match only existing objects and leave no endpoint
# unconstrained on the placed netlist.
constraints: place
	@for mode in $(MODES); do \
	    MODE=$$mode DESIGN_DB=$(FLOW_DIR)/3_1_global_place.odb $(LAYOUT) flow/check_constraints.tcl \
	        > $(FLOW_DIR)/check_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/check_$$mode.log; exit 1; }; \
	    tail -1 $(FLOW_DIR)/check_$$mode.log; \
	done

equivalence: synth
	@$(EQUIVALENCE) $(SYNTH_DIR) $(FLOW_DIR)/equivalence $(RTL) > $(FLOW_DIR)/equivalence.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/equivalence.log; exit 1; }
	@tail -1 $(FLOW_DIR)/equivalence.log

targets: place
	@DESIGN_DB=$(FLOW_DIR)/3_3_place.odb $(LAYOUT) flow/check_targets.tcl > $(FLOW_DIR)/check_targets.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/check_targets.log; exit 1; }
	@tail -1 $(FLOW_DIR)/check_targets.log

ci-flow: constraints equivalence targets

include tests/tests.mk
