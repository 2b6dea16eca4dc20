# HAND-OFF VIEWS
# Each release from 2.0 gets views and timing reports at both grades, each checked
# against that grade's sign-off run. Parasitics, power and drop come from the
# 1.2 GHz run. Releases 1.0 to 1.2 are handed off from their own commit.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LAYOUT = $(FLOW_DIR)
HANDOFF_RUN = $(BUILD)/signoff/$(TOP)_1200
HANDOFF_CHECKERBOARD = $(BUILD)/signoff/checkerboard
HANDOFF_PREREQUISITES = final
CHECKERBOARD_RUN = $(BUILD)/signoff/checkerboard

# Power and drop are computed at the slow corner, 0.63 V.
IR_CORNER = SS
IR_SUPPLY = 0.63
IR_REPORT = python3 flow/ir_report.py --corner $(IR_CORNER) --supply $(IR_SUPPLY) --layout $(HANDOFF_LAYOUT)/final.def

.PHONY: signoff-checkerboard

# Both rails on one 50 um grid, the second bump reading of the hand-off
signoff-checkerboard:
	@mkdir -p $(BUILD)/signoff
	@signoff run $(SIGNOFF_CONFIG) -D bump_reading=_checkerboard --only power,ir --out $(CHECKERBOARD_RUN) \
	    > $(CHECKERBOARD_RUN).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|SIGNOFF)' $(CHECKERBOARD_RUN).log | tail -5; \
	[ $$status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' $(CHECKERBOARD_RUN).log && ! grep -q '^FAIL' $(CHECKERBOARD_RUN).log

# Both grades: the name of the sign-off configuration and the core period in ps
HANDOFF_GRADES = 1200:833 1060:943

handoff: $(HANDOFF_PREREQUISITES)
	@mkdir -p $(HANDOFF_DIR)/constraints
	@rm -f $(HANDOFF_DIR)/$(TOP)_*.spef $(HANDOFF_DIR)/*/timing/summary.rpt $(HANDOFF_DIR)/*/timing/against_signoff.rpt
	$(IR_REPORT) --reading "per-rail bump reading" -o $(HANDOFF_DIR)/$(TOP)_ir_per_rail.rpt $(HANDOFF_RUN)
	$(IR_REPORT) --reading "checkerboard bump reading" -o $(HANDOFF_DIR)/$(TOP)_ir_checkerboard.rpt $(HANDOFF_CHECKERBOARD)

# Sign-off's own parasitics, one file for each of its corners
	@for pair in slow:SS typical:TT fast:FF; do \
	    spef=$(HANDOFF_RUN)/parasitics/$${pair#*:}.spef; \
	    [ -s $$spef ] || { echo "handoff: $$spef is missing"; exit 1; }; \
	    cp $$spef $(HANDOFF_DIR)/$(TOP)_$${pair%:*}.spef || exit 1; \
	done

# Views and timing reports of each grade, checked against that grade's run
	@for grade in $(HANDOFF_GRADES); do \
	    name=$${grade%:*}; period=$${grade#*:}; dir=$(HANDOFF_DIR)/$$name; \
	    run=$(BUILD)/signoff/$(TOP)$$( [ $$name = 1060 ] || echo _$$name ); \
	    mkdir -p $$dir/timing || exit 1; \
	    for corner in slow fast; do \
	        CORE_PERIOD=$$period VIEW_CORNER=$$corner VIEW_DIR=$$dir \
	            DESIGN_DB=$(HANDOFF_LAYOUT)/final.odb SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef \
	            $(LAYOUT) flow/views.tcl > $$dir/views_$$corner.log 2>&1 \
	            || { tail -20 $$dir/views_$$corner.log; exit 1; }; \
	        for mode in $(MODES); do \
	            log=$$dir/timing/$${mode}_$$corner.log; \
	            CORE_PERIOD=$$period MODE=$$mode CORNER=$$corner REPORT_DIR=$$dir/timing \
	                DESIGN_DB=$(HANDOFF_LAYOUT)/final.odb SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef \
	                $(LAYOUT) flow/timing_reports.tcl > $$log 2>&1 \
	                && grep '^TIMING' $$log >> $$dir/timing/summary.rpt \
	                || { tail -20 $$log; exit 1; }; \
	        done; \
	    done; \
	    python3 flow/timing_check.py $$run $$dir/timing --top $(TOP) --modes $(MODES) \
	        -o $$dir/timing/against_signoff.rpt || { cat $$dir/timing/against_signoff.rpt; exit 1; }; \
	    echo "grade $$name ($$period ps) against $$run:"; cat $$dir/timing/against_signoff.rpt; \
	done

	cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(HANDOFF_LAYOUT)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(HANDOFF_LAYOUT)/scan_chains.txt $(HANDOFF_DIR)/$(TOP)_scan_chains.txt
	cp constraints/*.sdc $(HANDOFF_DIR)/constraints/
	cp doc/test_modes.rst $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)
