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
# same stage while the flow moves on. CHECK_STAGE (4_cts, for insertion and skew after the
# tree) names the stage of both levels and implies ESTIMATE, even where a routed level exists.
ESTIMATE_OUT = $(TIMING_CHECKS_OUT)/estimate
ifdef CHECK_STAGE
ESTIMATE = 1
LANE_ESTIMATE_DB := $(LANE_RESULTS)/$(CHECK_STAGE).odb
TOP_ESTIMATE_DB := $(TOP_RESULTS)/$(CHECK_STAGE).odb
else
LANE_ESTIMATE_DB := $(lastword $(wildcard $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/5_1_grt.odb))
TOP_ESTIMATE_DB := $(lastword $(wildcard $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/5_1_grt.odb))
endif
# A top without its clock tree is timed with ideal clocks up to the partition pins and
# without parasitics, since its unbuffered clock nets would swamp every figure.
TOP_ESTIMATE_TREE := $(if $(filter 4_% 5_%,$(notdir $(TOP_ESTIMATE_DB))),tree,ideal)
ESTIMATE_SESSION = MPA_LIBERTY="$$($(PYTHON) scripts/timing_session.py slow)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

.PHONY: checks-estimate-lane checks-estimate-top
checks-estimate-lane:
	@test -f "$(LANE_ESTIMATE_DB)" || { echo "checks-estimate-lane: no placed lane database $(LANE_ESTIMATE_DB)"; exit 1; }
	mkdir -p $(ESTIMATE_OUT)
	$(ESTIMATE_SESSION) MPA_DB=$(LANE_ESTIMATE_DB) MPA_PARASITICS=flow/lane/setup.tcl \
	  MPA_NETLIST=$(ESTIMATE_OUT)/mpa_lane.v MPA_SPEF=$(ESTIMATE_OUT)/mpa_lane.spef \
	  $(CHECK_OPENROAD) scripts/write_estimate.tcl > $(ESTIMATE_OUT)/lane.log 2>&1 || { tail -5 $(ESTIMATE_OUT)/lane.log; exit 1; }

checks-estimate-top:
	@test -f "$(TOP_ESTIMATE_DB)" || { echo "checks-estimate-top: no placed top database $(TOP_ESTIMATE_DB)"; exit 1; }
	mkdir -p $(ESTIMATE_OUT)
	$(ESTIMATE_SESSION) MPA_DB=$(TOP_ESTIMATE_DB) MPA_PARASITICS=flow/top/setup.tcl \
	  MPA_NETLIST=$(ESTIMATE_OUT)/mpa_top.v MPA_SPEF=$(ESTIMATE_OUT)/mpa_top.spef \
	  $(CHECK_OPENROAD) scripts/write_estimate.tcl > $(ESTIMATE_OUT)/top.log 2>&1 || { tail -5 $(ESTIMATE_OUT)/top.log; exit 1; }

# ROUTED INPUTS
# Each can be given on the command line to time databases kept elsewhere.
LANE_NETLIST = $(LANE_FINAL)/6_final.v
LANE_SPEF = $(LANE_FINAL)/6_final.spef
TOP_NETLIST = $(TOP_FINAL)/6_final.v
TOP_SPEF = $(TOP_FINAL)/6_final.spef

ifdef ESTIMATE
LANE_ROUTED := $(if $(CHECK_STAGE),,$(wildcard $(LANE_SPEF)))
TOP_ROUTED := $(if $(CHECK_STAGE),,$(wildcard $(TOP_SPEF)))
ifeq ($(LANE_ROUTED),)
LANE_INPUTS += checks-estimate-lane
LANE_NETLIST = $(ESTIMATE_OUT)/mpa_lane.v
LANE_SPEF = $(ESTIMATE_OUT)/mpa_lane.spef
$(LANE_NETLIST) $(LANE_SPEF): checks-estimate-lane
ESTIMATE_NOTES += lane from $(notdir $(LANE_ESTIMATE_DB)) with placement-estimated parasitics;
endif
ifeq ($(TOP_ROUTED),)
TOP_INPUTS += checks-estimate-top
TOP_NETLIST = $(ESTIMATE_OUT)/mpa_top.v
TOP_SPEF = $(if $(filter tree,$(TOP_ESTIMATE_TREE)),$(ESTIMATE_OUT)/mpa_top.spef,none)
$(TOP_NETLIST) $(ESTIMATE_OUT)/mpa_top.spef: checks-estimate-top
CHECK_ARGS += --top-clocks $(TOP_ESTIMATE_TREE)
ESTIMATE_NOTES += top from $(notdir $(TOP_ESTIMATE_DB)) $(if $(filter tree,$(TOP_ESTIMATE_TREE)),with placement-estimated parasitics,without parasitics and with ideal clocks up to the partition pins);
endif
CHECK_ARGS += --estimate "$(strip $(ESTIMATE_NOTES)) typical-only SRAM views"
endif
CHECK_ARGS += --lane-netlist $(LANE_NETLIST) --lane-spef $(LANE_SPEF) --top-netlist $(TOP_NETLIST) --top-spef $(TOP_SPEF)

# FLAT PARASITICS
# The timer would see each boundary net in two halves, one from each level's SPEF, so the
# flat sessions read both joined at the partition pins.
FLAT_SPEF = $(TIMING_CHECKS_OUT)/flat/mpa_top.spef
ifneq ($(TOP_SPEF),none)
TOP_INPUTS += $(FLAT_SPEF)
CHECK_ARGS += --flat-spef $(FLAT_SPEF)
endif
CHECK_INPUTS = $(LANE_INPUTS) $(TOP_INPUTS)

$(FLAT_SPEF): $(TOP_SPEF) $(LANE_SPEF) scripts/flat_spef.py
	$(PYTHON) scripts/flat_spef.py --top $(TOP_SPEF) --lane $(LANE_SPEF) --out $@

# CHECKS
.PHONY: flat-timing check-spread check-clocks checks-b
checks-b: flat-timing check-spread check-clocks

flat-timing: $(CHECK_INPUTS)
	$(PYTHON) scripts/flat_timing.py $(CHECK_ARGS) --out $(TIMING_CHECKS_OUT)/flat_timing

check-spread: $(CHECK_INPUTS)
	$(PYTHON) scripts/spread_report.py $(CHECK_ARGS) --out $(TIMING_CHECKS_OUT)/spread_report

# The partition clock pins are read at the top with the lane's view that the top was built
# from. CLOCK_LEVELS=lane reads the lane alone, before the top has a tree. The port register
# limit of the tree stage is judged when CHECK_STAGE is 4_cts.
CLOCK_LEVELS = lane flat top
CLOCK_STAGE = $(if $(CHECK_STAGE),$(CHECK_STAGE),6_final)
check-clocks: $(LANE_INPUTS) $(if $(filter flat top,$(CLOCK_LEVELS)),$(TOP_INPUTS))
	$(PYTHON) scripts/clock_report.py $(CHECK_ARGS) --levels $(CLOCK_LEVELS) --stage $(CLOCK_STAGE) \
	  --lane-view $(LANE_ABSTRACT)/mpa_lane_slow.lib --lane-fast-view $(LANE_ABSTRACT)/mpa_lane_fast.lib \
	  --out $(TIMING_CHECKS_OUT)/clock_report
