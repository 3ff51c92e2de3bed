# HAND-OFF REPORTS
# The spread report names the run that built the databases, which make can't know, so it
# is given on the command line (make spread-report HANDOFF_RUN="T5 top with L4 lane").
HANDOFF_RUN =
SPREAD_DOCUMENT = runs/spread_report.rst
.PHONY: spread-report readme-picture
spread-report: $(CHECK_INPUTS)
	$(PYTHON) scripts/spread_report.py $(CHECK_ARGS) --levels flat --run "$(HANDOFF_RUN)" \
	  --document $(SPREAD_DOCUMENT) --out $(TIMING_CHECKS_OUT)/spread_handoff


# README PICTURE
TOP_PICTURE_DB = $(TOP_FINAL)/6_final.odb
LANE_PICTURE_DB = $(LANE_FINAL)/6_final.odb
README_PICTURE = runs/top_floorplan.png
readme-picture:
	$(PYTHON) scripts/layout_picture.py $(TOP_PICTURE_DB) $(README_PICTURE) --lane $(LANE_PICTURE_DB)
