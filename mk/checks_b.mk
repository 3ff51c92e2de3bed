# FLAT TIMING, GRAY SPREAD AND CLOCK CHECKS
# Each reads the routed lane and top (final netlists and the flow's SPEF) by default. With
# ESTIMATE=1, a level that is not yet routed is read from a netlist and placement-estimated
# parasitics written from its latest database, and every figure is marked as an estimate.
TIMING_CHECKS_OUT = build/checks
CHECK_JOBS ?= 2
CHECK_ARGS := --jobs $(CHECK_JOBS)
CHECK_OPENROAD = openroad -no_init -threads 1 -exit

# ESTIMATES
# The databases are chosen once, when make starts, so that every check of one run reads the
# same stage while the flow moves on.
ESTIMATE_OUT = $(TIMING_CHECKS_OUT)/estimate
LANE_ESTIMATE_DB := $(lastword $(wildcard $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/5_1_grt.odb))
TOP_ESTIMATE_DB := $(lastword $(wildcard $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/5_1_grt.odb))
# A top without its clock tree is timed with ideal clocks up to the partition pins and
# without parasitics, since its unbuffered clock nets would swamp every figure.
TOP_ESTIMATE_TREE := $(if $(filter 4_% 5_%,$(notdir $(TOP_ESTIMATE_DB))),tree,ideal)
ESTIMATE_SESSION = MPA_LIBERTY="$$($(PYTHON) scripts/timing_session.py slow)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

.PHONY: checks-estimate-lane checks-estimate-top
checks-estimate-lane:
	@test -n "$(LANE_ESTIMATE_DB)" || { echo "checks-estimate-lane: no placed lane database"; exit 1; }
	mkdir -p $(ESTIMATE_OUT)
	$(ESTIMATE_SESSION) MPA_DB=$(LANE_ESTIMATE_DB) MPA_PARASITICS=flow/lane/setup.tcl \
	  MPA_NETLIST=$(ESTIMATE_OUT)/mpa_lane.v MPA_SPEF=$(ESTIMATE_OUT)/mpa_lane.spef \
	  $(CHECK_OPENROAD) scripts/write_estimate.tcl > $(ESTIMATE_OUT)/lane.log 2>&1 || { tail -5 $(ESTIMATE_OUT)/lane.log; exit 1; }

checks-estimate-top:
	@test -n "$(TOP_ESTIMATE_DB)" || { echo "checks-estimate-top: no placed top database"; exit 1; }
	mkdir -p $(ESTIMATE_OUT)
	$(ESTIMATE_SESSION) MPA_DB=$(TOP_ESTIMATE_DB) MPA_PARASITICS=flow/top/setup.tcl \
	  MPA_NETLIST=$(ESTIMATE_OUT)/mpa_top.v MPA_SPEF=$(ESTIMATE_OUT)/mpa_top.spef \
	  $(CHECK_OPENROAD) scripts/write_estimate.tcl > $(ESTIMATE_OUT)/top.log 2>&1 || { tail -5 $(ESTIMATE_OUT)/top.log; exit 1; }

ifdef ESTIMATE
LANE_ROUTED := $(wildcard $(LANE_RESULTS)/6_final.spef)
TOP_ROUTED := $(wildcard $(TOP_RESULTS)/6_final.spef)
ifeq ($(LANE_ROUTED),)
CHECK_INPUTS += checks-estimate-lane
CHECK_ARGS += --lane-netlist $(ESTIMATE_OUT)/mpa_lane.v --lane-spef $(ESTIMATE_OUT)/mpa_lane.spef
ESTIMATE_NOTES += lane from $(notdir $(LANE_ESTIMATE_DB)) with placement-estimated parasitics;
endif
ifeq ($(TOP_ROUTED),)
CHECK_INPUTS += checks-estimate-top
CHECK_ARGS += --top-netlist $(ESTIMATE_OUT)/mpa_top.v --top-clocks $(TOP_ESTIMATE_TREE) \
  --top-spef $(if $(filter tree,$(TOP_ESTIMATE_TREE)),$(ESTIMATE_OUT)/mpa_top.spef,none)
ESTIMATE_NOTES += top from $(notdir $(TOP_ESTIMATE_DB)) $(if $(filter tree,$(TOP_ESTIMATE_TREE)),with placement-estimated parasitics,without parasitics and with ideal clocks up to the partition pins);
endif
CHECK_ARGS += --estimate "$(strip $(ESTIMATE_NOTES)) typical-only SRAM views"
endif

# CHECKS
.PHONY: flat-timing check-spread check-clocks checks-b
checks-b: flat-timing check-spread check-clocks

flat-timing: $(CHECK_INPUTS)
	$(PYTHON) scripts/flat_timing.py $(CHECK_ARGS) --out $(TIMING_CHECKS_OUT)/flat_timing

check-spread: $(CHECK_INPUTS)
	$(PYTHON) scripts/spread_report.py $(CHECK_ARGS) --out $(TIMING_CHECKS_OUT)/spread_report

check-clocks: $(CHECK_INPUTS)
	$(PYTHON) scripts/clock_report.py $(CHECK_ARGS) --out $(TIMING_CHECKS_OUT)/clock_report
