# HAND-OFF VIEWS
# Each level's views are written from the folder of its final result, which the ECO stage
# fills. Another build's result can be named on the command line, and is only read.
LANE_FINAL ?= build/lane/results/asap7/lane/eco
TOP_FINAL ?= build/top/results/asap7/top/eco
LANE_VIEWS_OUT ?= build/lane/views
TOP_VIEWS_OUT ?= build/top/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
FINAL_FILES = 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc

# $(call write_views,design,final folder,views folder,flow,constraints folder,work folder)
# The kit has one set of extraction rules, so every corner's SPEF is the final extraction.
# Each mode's SDC is written in a session with every corner loaded, and each Liberty view
# in a session of its own corner.
define write_views
	@for file in $(FINAL_FILES); do \
	  test -f $(2)/$$file || { echo "views: no $(2)/$$file"; exit 1; }; \
	done
	mkdir -p $(3) $(6)
	cp $(2)/6_final.gds $(3)/$(1).gds
	cp $(2)/6_final.v $(3)/$(1).v
	for corner in $(VIEW_CORNERS); do \
	  cp $(2)/6_final.spef $(3)/$(1)_$$corner.spef || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  $(4) run RUN_SCRIPT=scripts/view_constraints.tcl CORNERS="$(VIEW_CORNERS)" MPA_FINAL=$(2) \
	    MPA_MODE_SDC=$(5)/$$mode.sdc MPA_VIEW_SDC=$(3)/$(1)_$$mode.sdc RUN_LOG_NAME_STEM=views_$$mode || exit 1; \
	done
	sed '/^set_driving_cell/d' $(3)/$(1)_func.sdc > $(6)/views_model.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(4) run RUN_SCRIPT=scripts/view_models.tcl CORNERS=$$corner MPA_FINAL=$(2) MPA_DESIGN=$(1) \
	    MPA_MODEL_SDC=$(6)/views_model.sdc MPA_VIEWS=$(3) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
endef

.PHONY: views lane-views top-views
views: lane-views top-views

lane-views: lane-eco
	$(call write_views,mpa_lane,$(LANE_FINAL),$(LANE_VIEWS_OUT),$(LANE_FLOW),constraints/lane,$(LANE_WORK))

# The top's macros are timed by the lane views just written and by the SRAMs' own views.
top-views: lane-views top-eco
	$(call write_views,mpa_top,$(TOP_FINAL),$(TOP_VIEWS_OUT),$(TOP_FLOW) LANE_VIEWS=$(LANE_VIEWS_OUT),constraints/top,$(TOP_WORK))

# VIEWS CHECK
# A plain sta session reads each level's delivered netlist, SPEF and constraints with the
# kit's Liberty of each corner, in each mode.
VIEWS_CHECK_OUT = build/checks/views
VIEWS_CHECK_JOBS ?= 4

.PHONY: views-check views-check-lane views-check-top
views-check: views-check-lane views-check-top

views-check-lane:
	$(PYTHON) scripts/check_views.py --design mpa_lane --views $(LANE_VIEWS_OUT) \
	  --jobs $(VIEWS_CHECK_JOBS) --out $(VIEWS_CHECK_OUT)/lane

views-check-top:
	$(PYTHON) scripts/check_views.py --design mpa_top --views $(TOP_VIEWS_OUT) --macro mpa_lane=$(LANE_VIEWS_OUT) \
	  --jobs $(VIEWS_CHECK_JOBS) --out $(VIEWS_CHECK_OUT)/top

