# HAND-OFF VIEWS
HANDOFF_DIR = $(BUILD)/handoff
SIGNOFF_RUN = $(BUILD)/signoff/$(TOP)
CHECKERBOARD_RUN = $(BUILD)/signoff/checkerboard
# The sign-off command computes power and drop at the typical corner, 0.7 V.
IR_SUPPLY = 0.7
IR_REPORT = python3 flow/ir_report.py --supply $(IR_SUPPLY) --layout $(FLOW_DIR)/final.def

.PHONY: signoff-checkerboard

# Both rails on one 50 um grid, the second bump reading of the hand-off
signoff-checkerboard:
	@mkdir -p $(BUILD)/signoff
	@signoff run $(SIGNOFF_CONFIG) -D bump_reading=_checkerboard --only power,ir --out $(CHECKERBOARD_RUN) \
	    > $(CHECKERBOARD_RUN).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|SIGNOFF)' $(CHECKERBOARD_RUN).log | tail -5; \
	[ $$status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' $(CHECKERBOARD_RUN).log && ! grep -q '^FAIL' $(CHECKERBOARD_RUN).log

handoff: final
	@mkdir -p $(HANDOFF_DIR)/timing $(HANDOFF_DIR)/constraints
	$(IR_REPORT) --reading "per-rail bump reading" -o $(HANDOFF_DIR)/$(TOP)_ir_per_rail.rpt $(SIGNOFF_RUN)
	$(IR_REPORT) --reading "checkerboard bump reading" -o $(HANDOFF_DIR)/$(TOP)_ir_checkerboard.rpt $(CHECKERBOARD_RUN)
	@for corner in slow fast; do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_DIR) DESIGN_DB=$(FLOW_DIR)/final.odb SPEF=$(FLOW_DIR)/final.spef \
	        $(LAYOUT) flow/views.tcl > $(HANDOFF_DIR)/views_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	done
	@rm -f $(HANDOFF_DIR)/timing/summary.rpt
	@for mode in $(MODES); do \
	    for corner in slow fast; do \
	        log=$(HANDOFF_DIR)/timing/$${mode}_$$corner.log; \
	        MODE=$$mode CORNER=$$corner REPORT_DIR=$(HANDOFF_DIR)/timing DESIGN_DB=$(FLOW_DIR)/final.odb \
	            SPEF=$(FLOW_DIR)/final.spef $(LAYOUT) flow/timing_reports.tcl > $$log 2>&1 \
	            && grep '^TIMING' $$log >> $(HANDOFF_DIR)/timing/summary.rpt \
	            || { tail -20 $$log; exit 1; }; \
	    done; \
	done
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(FLOW_DIR)/final.spef $(HANDOFF_DIR)/$(TOP).spef
	cp $(FLOW_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(TOP)_scan_chains.txt
	cp constraints/*.sdc $(HANDOFF_DIR)/constraints/
	cp doc/test_modes.rst $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)
