# SIMULATION AND LAYOUT CHECKS
# Each check prints one verdict line and keeps its work and log under build/checks.
CHECKS_OUT = build/checks
LANE_LOGS = $(LANE_WORK)/logs/asap7/lane/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/top/base

.PHONY: check-four-state check-scan-shift-lane check-scan-shift-top check-slvt check-utilization check-channels checks-a
checks-a: check-four-state check-scan-shift-lane check-scan-shift-top check-slvt check-utilization check-channels

check-four-state:
	$(PYTHON) scripts/four_state.py --out $(CHECKS_OUT)/four_state

# Both take the latest stage in the results folder, the final netlist once it exists. The
# stitching lines in the global placement log give the lengths that the chains must have, and
# at the top the tree stage's log, which cuts the chains again, gives the final ones.
check-scan-shift-lane:
	$(PYTHON) scripts/scan_shift.py --results $(LANE_FINAL) --stitch-log $(LANE_LOGS)/3_3_place_gp.log \
	  --out $(CHECKS_OUT)/scan_shift/lane

check-scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --results $(TOP_FINAL) --lane $(LANE_FINAL) --stitch-log $(TOP_LOGS)/3_3_place_gp.log \
	  --stitch-log $(TOP_LOGS)/4_1_cts.log --out $(CHECKS_OUT)/scan_shift/top

check-slvt:
	mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/slvt_share.py --lane $(LANE_FINAL) --top $(TOP_FINAL) > $(CHECKS_OUT)/slvt_share.log 2>&1; \
	  status=$$?; grep '^slvt_share:' $(CHECKS_OUT)/slvt_share.log; exit $$status

check-utilization:
	mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/utilization.py $(LANE_FINAL) > $(CHECKS_OUT)/utilization.log 2>&1; \
	  status=$$?; grep '^utilization:' $(CHECKS_OUT)/utilization.log; exit $$status

check-channels:
	mkdir -p $(CHECKS_OUT)
	$(PYTHON) scripts/channels.py $(TOP_FINAL) > $(CHECKS_OUT)/channels.log 2>&1; \
	  status=$$?; grep '^channels:' $(CHECKS_OUT)/channels.log; exit $$status
