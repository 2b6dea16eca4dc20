# HAND-OFF VIEWS
# The defaults hand off release 2.0 with the sign-off run of its 1.2 GHz
# grade. Releases 1.0 to 1.2 are handed off from their own commit.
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

handoff: $(HANDOFF_PREREQUISITES)
	@mkdir -p $(HANDOFF_DIR)/timing $(HANDOFF_DIR)/constraints
	@rm -f $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/timing/summary.rpt $(HANDOFF_DIR)/timing/against_signoff.rpt
	$(IR_REPORT) --reading "per-rail bump reading" -o $(HANDOFF_DIR)/$(TOP)_ir_per_rail.rpt $(HANDOFF_RUN)
	$(IR_REPORT) --reading "checkerboard bump reading" -o $(HANDOFF_DIR)/$(TOP)_ir_checkerboard.rpt $(HANDOFF_CHECKERBOARD)

# Sign-off's own parasitics, one file for each of its corners
	@for pair in slow:SS typical:TT fast:FF; do \
	    spef=$(HANDOFF_RUN)/parasitics/$${pair#*:}.spef; \
	    [ -s $$spef ] || { echo "handoff: $$spef is missing"; exit 1; }; \
	    cp $$spef $(HANDOFF_DIR)/$(TOP)_$${pair%:*}.spef || exit 1; \
	done

	@for corner in slow fast; do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_DIR) \
	        DESIGN_DB=$(HANDOFF_LAYOUT)/final.odb SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef \
	        $(LAYOUT) flow/views.tcl > $(HANDOFF_DIR)/views_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	done
	@for mode in $(MODES); do \
	    for corner in slow fast; do \
	        log=$(HANDOFF_DIR)/timing/$${mode}_$$corner.log; \
	        MODE=$$mode CORNER=$$corner REPORT_DIR=$(HANDOFF_DIR)/timing \
	            DESIGN_DB=$(HANDOFF_LAYOUT)/final.odb SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef \
	            $(LAYOUT) flow/timing_reports.tcl > $$log 2>&1 \
	            && grep '^TIMING' $$log >> $(HANDOFF_DIR)/timing/summary.rpt \
	            || { tail -20 $$log; exit 1; }; \
	    done; \
	done
	python3 flow/timing_check.py $(HANDOFF_RUN) $(HANDOFF_DIR)/timing --top $(TOP) --modes $(MODES) \
	    -o $(HANDOFF_DIR)/timing/against_signoff.rpt
	@cat $(HANDOFF_DIR)/timing/against_signoff.rpt

	cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(HANDOFF_LAYOUT)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(HANDOFF_LAYOUT)/scan_chains.txt $(HANDOFF_DIR)/$(TOP)_scan_chains.txt
	cp constraints/*.sdc $(HANDOFF_DIR)/constraints/
	cp doc/test_modes.rst $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)
