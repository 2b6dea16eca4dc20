TOP = tirano_prs
BUILD = build
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
STAMPS = $(FLOW_DIR)/stamps
RTL = $(sort $(wildcard rtl/*.v))
SDC_FUNC = constraints/$(TOP)_func.sdc
SDC_ALL = $(sort $(wildcard constraints/*.sdc))
# Synthesis reads the functional constraints, and the layout the shift mode's too.
SDC_SYNTH = $(SDC_FUNC) constraints/$(TOP)_interface.sdc
SDC_LAYOUT = $(SDC_SYNTH) constraints/$(TOP)_shift.sdc
MODES = func shift capture bist
# The core period in ps that the constraints read: the flow is timed at the
# 1.2 GHz grade. The sign-off configurations give each grade's own.
CORE_PERIOD ?= 833
export CORE_PERIOD
FLOW_COMMON = flow/settings.tcl flow/read_kit.tcl $(SDC_LAYOUT) tools/tools.mk tools/layout.tcl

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

.PHONY: handoff synth floorplan place cts route eco final picture ir-maps ci-flow constraints equivalence targets targets-final \
    clocks clocks-final scan-tail eco-hold-forced

# SYNTHESIS
SYNTH_INPUTS = $(RTL) tools/synth.tcl $(SDC_SYNTH) tools/tools.mk
synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_DIR)/$(TOP).v, \
	    $(SYNTHESIZE) $(SYNTH_DIR) $(SDC_FUNC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    && sed -e '/^source constraints/{r constraints/$(TOP)_interface.sdc' -e 'd;}' $(SDC_FUNC) > $(SYNTH_DIR)/$(TOP).sdc)

# FLOORPLAN, POWER GRID AND SCAN SWAP
FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(TOP).v $(FLOW_COMMON) flow/floorplan.tcl flow/pin_places_1_2.tcl flow/power_grid.tcl flow/grid.tcl \
    flow/scan_swap.tcl
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_DIR)/2_3_scan.odb, \
	    $(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/2_1_floorplan.log 2>&1 \
	    && $(LAYOUT) flow/power_grid.tcl > $(FLOW_DIR)/2_2_power_grid.log 2>&1 \
	    && $(LAYOUT) flow/scan_swap.tcl > $(FLOW_DIR)/2_3_scan.log 2>&1)

# PLACEMENT AND SCAN STITCHING
PLACE_INPUTS = $(STAMPS)/floorplan $(FLOW_COMMON) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/detail_place.tcl \
    flow/picture.py flow/power_sources.py
place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(FLOW_DIR)/3_3_place.def, \
	    $(LAYOUT) flow/place.tcl > $(FLOW_DIR)/3_1_place.log 2>&1 \
	    && $(LAYOUT) flow/scan_stitch.tcl > $(FLOW_DIR)/3_2_scan_stitch.log 2>&1 \
	    && $(LAYOUT) flow/detail_place.tcl > $(FLOW_DIR)/3_3_detail_place.log 2>&1 \
	    && DEF_IN=$(FLOW_DIR)/3_3_place.def PNG_OUT=$(FLOW_DIR)/3_3_place.png \
	       python3 flow/picture.py > $(FLOW_DIR)/3_picture.log 2>&1 \
	    && python3 flow/power_sources.py $(FLOW_DIR)/3_3_place.def flow)

# CLOCK TREE AND TIMING REPAIR
CTS_INPUTS = $(STAMPS)/place $(FLOW_COMMON) flow/cts.tcl flow/scan_order.tcl flow/cts_shift.tcl
cts: place
	$(call stage,cts,$(CTS_INPUTS),$(FLOW_DIR)/4_2_cts_shift.def, \
	    $(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/4_1_cts.log 2>&1 \
	    && $(LAYOUT) flow/cts_shift.tcl > $(FLOW_DIR)/4_2_cts_shift.log 2>&1)

# ROUTING
ROUTE_INPUTS = $(STAMPS)/cts $(FLOW_COMMON) flow/route.tcl flow/route_shift.tcl
route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(FLOW_DIR)/5_3_route_shift.odb, \
	    $(LAYOUT) flow/route.tcl > $(FLOW_DIR)/5_route.log 2>&1 \
	    && $(LAYOUT) flow/route_shift.tcl > $(FLOW_DIR)/5_3_route_shift.log 2>&1)

# ECO ON THE ROUTED LAYOUT
ECO_INPUTS = $(STAMPS)/route $(FLOW_COMMON) flow/eco.tcl flow/eco_hold.tcl
eco: route
	$(call stage,eco,$(ECO_INPUTS),$(FLOW_DIR)/5_5_eco_hold.odb, \
	    $(LAYOUT) flow/eco.tcl > $(FLOW_DIR)/5_4_eco.log 2>&1 \
	    && $(LAYOUT) flow/eco_hold.tcl > $(FLOW_DIR)/5_5_eco_hold.log 2>&1)

# FILL, FINAL VIEWS AND GDS
FINAL_INPUTS = $(STAMPS)/eco $(FLOW_COMMON) flow/final.tcl flow/gds_merge.py
final: eco
	$(call stage,final,$(FINAL_INPUTS),$(FLOW_DIR)/final.gds, \
	    $(LAYOUT) flow/final.tcl > $(FLOW_DIR)/6_final.log 2>&1 \
	    && klayout -zz -r flow/gds_merge.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$(FLOW_DIR)/final.gds \
	       > $(FLOW_DIR)/6_gds.log 2>&1)

# Drop maps of both rails from the whole sign-off run at 1.2 GHz
ir-maps:
	@for net in VDD VSS; do \
	    python3 flow/ir_map.py --supply $(IR_SUPPLY) $(BUILD)/signoff/$(TOP)_1200/ir/$$net.voltage.csv $(FLOW_DIR)/ir_$$net.png || exit 1; \
	done

picture: final
	@DEF_IN=$(FLOW_DIR)/final.def PNG_OUT=$(FLOW_DIR)/final.png \
	    python3 flow/picture.py > $(FLOW_DIR)/6_picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/6_picture.log; exit 1; }
	@echo "picture: $(FLOW_DIR)/final.png"

# CHECKS
# Every mode file must match only existing objects and leave no endpoint
# unconstrained on the placed netlist.
constraints: place
	@for mode in $(MODES); do \
	    MODE=$$mode DESIGN_DB=$(FLOW_DIR)/3_3_place.odb $(LAYOUT) flow/check_constraints.tcl \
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

# Insertion and skew of clk at every register and macro clock pin, after the
# tree and on the final layout. MAX_INSERTION and MAX_SKEW (ps) override the
# limits.
clocks: cts
	@DESIGN_DB=$(FLOW_DIR)/4_2_cts_shift.odb $(LAYOUT) flow/check_clocks.tcl > $(FLOW_DIR)/check_clocks_cts.log 2>&1 \
	    || { grep CLOCKS $(FLOW_DIR)/check_clocks_cts.log; tail -5 $(FLOW_DIR)/check_clocks_cts.log; exit 1; }
	@grep CLOCKS $(FLOW_DIR)/check_clocks_cts.log

clocks-final: final
	@DESIGN_DB=$(FLOW_DIR)/final.odb SPEF=$(FLOW_DIR)/final.spef $(LAYOUT) flow/check_clocks.tcl \
	    > $(FLOW_DIR)/check_clocks_final.log 2>&1 \
	    || { grep CLOCKS $(FLOW_DIR)/check_clocks_final.log; tail -5 $(FLOW_DIR)/check_clocks_final.log; exit 1; }
	@grep CLOCKS $(FLOW_DIR)/check_clocks_final.log

targets-final: final
	@FINAL_LAYOUT=1 DESIGN_DB=$(FLOW_DIR)/final.odb $(LAYOUT) flow/check_targets.tcl > $(FLOW_DIR)/check_targets_final.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/check_targets_final.log; exit 1; }
	@tail -1 $(FLOW_DIR)/check_targets_final.log

# The last chain's tail against the crossing entry of scan_out
scan-tail: final
	@python3 flow/scan_tail.py $(FLOW_DIR)/scan_chains.txt signoff/$(TOP)_common.toml

# ECO HOLD REPAIR, FORCED
# The ECO's second hold repair runs only after a clock leaf is upsized.
# ECO_HOLD=always runs it on this layout's ECO database anyway, in a folder of
# its own, with fill and the final views after it. The cell counts and the
# sign-off timing check judge the result.
FORCED_DIR = $(FLOW_DIR)/eco_hold_forced
eco-hold-forced: eco
	@rm -rf $(FORCED_DIR) && mkdir -p $(FORCED_DIR)
	@cp $(FLOW_DIR)/5_4_eco.odb $(FLOW_DIR)/5_4_eco_leaves.txt $(FORCED_DIR)/
	@STAGE_DIR=$(FORCED_DIR) ECO_HOLD=always $(LAYOUT) flow/eco_hold.tcl > $(FORCED_DIR)/5_5_eco_hold.log 2>&1 \
	    || { tail -20 $(FORCED_DIR)/5_5_eco_hold.log; exit 1; }
	@grep "hold buffers\|Round\|Routed:" $(FORCED_DIR)/5_5_eco_hold.log
	@STAGE_DIR=$(FORCED_DIR) $(LAYOUT) flow/final.tcl > $(FORCED_DIR)/6_final.log 2>&1 \
	    || { tail -20 $(FORCED_DIR)/6_final.log; exit 1; }
	@klayout -zz -r flow/gds_merge.py -rd def_file=$(FORCED_DIR)/final.def -rd gds_file=$(FORCED_DIR)/final.gds \
	    > $(FORCED_DIR)/6_gds.log 2>&1 || { tail -20 $(FORCED_DIR)/6_gds.log; exit 1; }
	@FINAL_LAYOUT=1 DESIGN_DB=$(FORCED_DIR)/final.odb $(LAYOUT) flow/check_targets.tcl > $(FORCED_DIR)/check_targets.log 2>&1 \
	    || { tail -20 $(FORCED_DIR)/check_targets.log; exit 1; }
	@tail -1 $(FORCED_DIR)/check_targets.log
	@out=$(BUILD)/signoff/eco_hold_forced; \
	signoff run $(SIGNOFF_CONFIG) -D layout_dir=$(FORCED_DIR) --only timing --out $$out > $$out.log 2>&1; \
	grep "^SIGNOFF" $$out.log; grep -q "^SIGNOFF PARTIAL" $$out.log

ci-flow: constraints equivalence targets

include tests/tests.mk

include flow/handoff.mk

include flow/releases.mk
