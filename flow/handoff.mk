# HAND-OFF VIEWS
# Each release from 2.0 gets views, timing reports and IR drop reports at both
# grades, each checked against that grade's sign-off run. Power and drop are
# the full-rate workload's, averaged in the window of its throughput figure.
# Parasitics come from the 1.2 GHz run. Releases 1.0 to 1.2 are handed off
# from their own commit.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LAYOUT = $(FLOW_DIR)
HANDOFF_RUN = $(BUILD)/signoff/$(TOP)_1200
HANDOFF_PREREQUISITES = final

# Power and drop are computed at the slow corner, 0.63 V.
IR_CORNER = SS
IR_SUPPLY = 0.63
IR_REPORT = python3 flow/ir_report.py --corner $(IR_CORNER) --supply $(IR_SUPPLY) --layout $(HANDOFF_LAYOUT)/final.def

.PHONY: signoff-checkerboard

# Both rails on one 50 um grid, the second bump reading, at each grade: the
# configuration and the run's folder
CHECKERBOARD_GRADES = $(TOP)_1200:checkerboard $(TOP):checkerboard_1060

signoff-checkerboard:
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for pair in $(CHECKERBOARD_GRADES); do \
	    config=$${pair%:*}; run=$(BUILD)/signoff/$${pair#*:}; \
	    signoff run signoff/$$config.toml -D bump_reading=_checkerboard --only power,ir --out $$run > $$run.log 2>&1; \
	    code=$$?; \
	    echo "$$config, checkerboard reading:"; grep -E '^(PASS|FAIL|SIGNOFF)' $$run.log | tail -5; \
	    { [ $$code -eq 0 ] && grep -q '^SIGNOFF PARTIAL' $$run.log && ! grep -q '^FAIL' $$run.log; } || status=1; \
	done; \
	exit $$status

# Both grades: the name of the sign-off configuration and the core period in ps
HANDOFF_GRADES = 1200:833 1060:943

handoff: $(HANDOFF_PREREQUISITES)
	@mkdir -p $(HANDOFF_DIR)/constraints
	@rm -f $(HANDOFF_DIR)/$(TOP)_*.spef $(HANDOFF_DIR)/*/timing/summary.rpt $(HANDOFF_DIR)/*/timing/against_signoff.rpt
	@rm -f $(HANDOFF_DIR)/$(TOP)_ir_*.rpt
	$(IR_REPORT) --reading "per-rail bump reading, 833 ps" -o $(HANDOFF_DIR)/1200/$(TOP)_ir_per_rail.rpt $(HANDOFF_RUN)
	$(IR_REPORT) --reading "checkerboard bump reading, 833 ps" -o $(HANDOFF_DIR)/1200/$(TOP)_ir_checkerboard.rpt \
	    $(BUILD)/signoff/checkerboard
	$(IR_REPORT) --reading "per-rail bump reading, 943 ps" -o $(HANDOFF_DIR)/1060/$(TOP)_ir_per_rail.rpt \
	    $(BUILD)/signoff/$(TOP)
	$(IR_REPORT) --reading "checkerboard bump reading, 943 ps" -o $(HANDOFF_DIR)/1060/$(TOP)_ir_checkerboard.rpt \
	    $(BUILD)/signoff/checkerboard_1060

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
