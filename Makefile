# TOOLS
# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS in its own config, so the
# list must come from make's command line. Clock gates enter only through mpa_clock_gate, and
# the resizer may size them from ICGx1 to ICGx3.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx4* ICGx5* ICGx*DC* DFFHQx4_ASAP7*
THREADS ?= 4
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)"
SIGNOFF = signoff run -j 4
# --record renews runs/signoff.csv, --release holds a run to the release bars
SIGNOFF_FLAGS =
OPENROAD = openroad -no_init -threads $(THREADS) -exit
PYTHON = python3

.PHONY: all ci signoff clean
all: lane-place

# LANE
LANE_WORK = build/lane
LANE_FLOW = $(ORFS) DESIGN_CONFIG=flow/lane/config.mk WORK_HOME=$(LANE_WORK) FLOW_VARIANT=base
LANE_RESULTS = $(LANE_WORK)/results/asap7/lane/base
LANE_ABSTRACT = build/lane/abstract

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final
lane-synth: $(LANE_WORK)/flow_func.sdc
	$(LANE_FLOW) synth
	$(MAKE) $(LANE_RESULTS)/1_synth.scan

# The flow's constraints are the func mode's with scan_en free. Shift gives rxd an earliest
# arrival of 0 ps where func gives 60, and the lane's one timing view serves both modes at
# the top, so the flow repairs rxd hold against 0 ps.
SCAN_EN_CASE = ^set_case_analysis 0 \[get_ports scan_en\]
RXD_MIN = ^set_input_delay -clock rx_clk -min 60 \[get_ports rxd\*\]
$(LANE_WORK)/flow_func.sdc: constraints/lane/func.sdc
	mkdir -p $(@D)
	grep -q '$(SCAN_EN_CASE)' $<
	grep -q '$(RXD_MIN)' $<
	sed -e '/$(SCAN_EN_CASE)/d' -e 's/$(RXD_MIN)/set_input_delay -clock rx_clk -min 0 [get_ports rxd*]/' $< > $@

# Scan flops are swapped in on the synthesized database, before any stage reads the SDC.
$(LANE_RESULTS)/1_synth.scan: $(LANE_RESULTS)/1_synth.odb
	MPA_DB=$< $(OPENROAD) scripts/scan_swap.tcl
	touch $@

lane-floorplan lane-place lane-cts lane-route lane-final: lane-synth

lane-floorplan:
	$(LANE_FLOW) floorplan

lane-place:
	$(LANE_FLOW) place

lane-cts:
	$(LANE_FLOW) cts

lane-route:
	$(LANE_FLOW) route

lane-final:
	$(LANE_FLOW) finish

# ECO
# The last repairs run on the routed database with its extracted parasitics, and the result
# is finished as a flow variant of its own: report, netlist, parasitics and GDS.
LANE_ECO_RESULTS = $(LANE_WORK)/results/asap7/lane/eco
LANE_ECO_FLOW = $(ORFS) DESIGN_CONFIG=flow/lane/config.mk WORK_HOME=$(LANE_WORK) FLOW_VARIANT=eco
LANE_FINAL ?= $(LANE_ECO_RESULTS)
.PHONY: lane-eco
lane-eco: lane-final .WAIT $(LANE_ECO_RESULTS)/6_final.gds

$(LANE_RESULTS)/6_final.odb:
	$(MAKE) lane-final

$(LANE_ECO_RESULTS)/6_1_fill.odb: $(LANE_RESULTS)/6_final.odb flow/lane/eco.tcl flow/lib/eco.tcl
	mkdir -p $(@D)
	$(LANE_FLOW) run RUN_SCRIPT=flow/lane/eco.tcl MPA_ECO_OUT=$(abspath $(@D)) RUN_LOG_NAME_STEM=eco

$(LANE_ECO_RESULTS)/6_final.gds: $(LANE_ECO_RESULTS)/6_1_fill.odb
	cp $(LANE_ECO_RESULTS)/6_1_fill.sdc $(LANE_ECO_RESULTS)/6_final.sdc
	$(LANE_ECO_FLOW) do-6_report do-gds

.PHONY: lane-timing
lane-timing:
	$(LANE_FLOW) run RUN_SCRIPT=scripts/report_timing.tcl MPA_STAGE=$(or $(STAGE),3_place) RUN_LOG_NAME_STEM=timing_$(or $(STAGE),3_place)

# The abstract is written from the ECO's result, or else from the latest stage built, one
# corner to a session, since with several corners loaded every view gets the slow corner's
# clock-to-output.
ABSTRACT_ECO = $(wildcard $(LANE_ECO_RESULTS)/6_final.odb)
ABSTRACT_FLOW = $(if $(ABSTRACT_ECO),$(LANE_ECO_FLOW),$(LANE_FLOW))
ABSTRACT_STAGE = $(if $(ABSTRACT_ECO),6_final,$(lastword $(basename $(notdir $(wildcard $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/6_final.odb)))))
.PHONY: lane-abstract
lane-abstract:
	mkdir -p $(LANE_ABSTRACT)
	sed '/set_driving_cell/d' constraints/lane/func.sdc > $(LANE_ABSTRACT)/func.sdc
	for corner in slow typical fast; do \
	  $(ABSTRACT_FLOW) run RUN_SCRIPT=flow/lane/abstract.tcl CORNERS=$$corner MPA_STAGE=$(ABSTRACT_STAGE) \
	    MPA_ABSTRACT=$(LANE_ABSTRACT) RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

.PHONY: lane-def lane-check-floorplan
lane-def: $(LANE_RESULTS)/3_place.def

$(LANE_RESULTS)/3_place.def: $(LANE_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD) $(FLOW_HOME)/scripts/write_def.tcl

lane-check-floorplan: $(LANE_RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py $< --synth-stat build/lane/reports/asap7/lane/base/synth_stat.txt

.PHONY: lane-design lane-early lane-placed-layout lane-signoff lane-clean
lane-design:
	$(SIGNOFF) signoff/lane.toml --only lock,design,bench --out build/signoff/lane-design

lane-early:
	$(SIGNOFF) signoff/lane.toml --early $(LANE_RESULTS)/3_place.odb

lane-placed-layout:
	$(SIGNOFF) signoff/lane.toml --only macros,grid -D odb=$(LANE_RESULTS)/3_place.odb --out build/signoff/lane-placed

lane-signoff: lane-eco
	$(SIGNOFF) signoff/lane.toml $(SIGNOFF_FLAGS)

lane-clean:
	rm -rf build/lane build/signoff/lane build/signoff/lane-design build/signoff/lane.early

# EXCEPTION REGISTER
# Each level adds its name and the database whose paths are counted.
EXCEPTION_LEVELS = lane=$(LANE_RESULTS)/3_place.odb
EXCEPTIONS_OUT = doc/exceptions.rst
.PHONY: exceptions
exceptions:
	$(PYTHON) scripts/exceptions.py $(addprefix --level ,$(EXCEPTION_LEVELS)) --out $(EXCEPTIONS_OUT)

# AGGREGATES
ci:
	.ci/run


clean: lane-clean

# TOP
# The top places the partition as a macro from the lane abstract, so that is built first.
TOP_WORK = build/top
TOP_FLOW = $(ORFS) DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base LANE_VIEWS=$(LANE_ABSTRACT)
TOP_RESULTS = $(TOP_WORK)/results/asap7/top/base

# The views follow the lane's ECO result once it exists.
$(LANE_ABSTRACT)/mpa_lane.lef: $(wildcard $(LANE_ECO_RESULTS)/6_final.odb)
	$(MAKE) lane-abstract

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final
top-synth: $(LANE_ABSTRACT)/mpa_lane.lef $(TOP_WORK)/flow_func.sdc
	$(TOP_FLOW) synth
	$(MAKE) $(TOP_RESULTS)/1_synth.scan

# As in the lane, the flow reads the func constraints with scan_en free, and adds the flow's
# own hold uncertainty at the partitions.
$(TOP_WORK)/flow_func.sdc: constraints/top/func.sdc flow/top/hold.sdc
	mkdir -p $(@D)
	grep -q '$(SCAN_EN_CASE)' $<
	sed '/$(SCAN_EN_CASE)/d' $< > $@
	cat flow/top/hold.sdc >> $@

# The outline follows the synthesized area and the partition's LEF; rerun after either changes.
.PHONY: top-outline
top-outline:
	$(PYTHON) scripts/top_outline.py $(TOP_WORK)/reports/asap7/top/base/synth_stat.txt \
	  --lane-lef $(LANE_ABSTRACT)/mpa_lane.lef --out flow/top/outline.mk

$(TOP_RESULTS)/1_synth.scan: $(TOP_RESULTS)/1_synth.odb
	MPA_DB=$< $(OPENROAD) scripts/scan_swap.tcl
	touch $@

top-floorplan top-place top-cts top-route top-final: top-synth

top-floorplan:
	$(TOP_FLOW) floorplan

top-place:
	$(TOP_FLOW) place

top-cts:
	$(TOP_FLOW) cts

top-route:
	$(TOP_FLOW) route

top-final:
	$(TOP_FLOW) finish

# ECO
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/top/eco
TOP_ECO_FLOW = $(ORFS) DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=eco LANE_VIEWS=$(LANE_ABSTRACT)
TOP_FINAL ?= $(TOP_ECO_RESULTS)
.PHONY: top-eco
top-eco: top-final .WAIT $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.odb:
	$(MAKE) top-final

# A second round trims the memory clocks by cell flavour and repairs setup, hold and
# port-register skew on the latest extraction, where a miss remains, in up to three passes.
$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb flow/top/eco.tcl flow/top/eco_hold.tcl flow/top/port_skew.tcl flow/top/gate_clone.tcl flow/top/partition_hold.tcl flow/top/memory_trim.tcl flow/top/goals.tcl flow/lib/eco.tcl
	mkdir -p $(@D)
	$(TOP_FLOW) run RUN_SCRIPT=flow/top/eco.tcl MPA_ECO_OUT=$(abspath $(@D)) RUN_LOG_NAME_STEM=eco
	for pass in 1 2 3; do \
	  $(TOP_ECO_FLOW) run RUN_SCRIPT=flow/top/eco_hold.tcl MPA_ECO_OUT=$(abspath $(@D)) RUN_LOG_NAME_STEM=eco_hold_$$pass || exit 1; \
	done

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_FLOW) do-6_report do-gds

.PHONY: top-timing
top-timing:
	$(TOP_FLOW) run RUN_SCRIPT=scripts/report_timing.tcl MPA_STAGE=$(or $(STAGE),3_place) RUN_LOG_NAME_STEM=timing_$(or $(STAGE),3_place)

.PHONY: top-design top-early top-signoff top-clean
top-design:
	$(SIGNOFF) signoff/top.toml --only lock,design,bench --out build/signoff/top-design

# CI runs this on the synthesized netlist; after placement the database can be given instead.
TOP_EARLY = $(TOP_RESULTS)/1_2_yosys.v
top-early:
	$(SIGNOFF) signoff/top.toml --early $(TOP_EARLY)

top-signoff: top-eco
	$(SIGNOFF) signoff/top.toml $(SIGNOFF_FLAGS)

top-clean:
	rm -rf build/top build/signoff/top build/signoff/top-design build/signoff/top.early

EXCEPTION_LEVELS += top=$(TOP_RESULTS)/3_place.odb
clean: top-clean

# THE PROJECT'S OWN CHECKS
-include $(sort $(wildcard mk/*.mk))

# SIGN-OFF OF BOTH LEVELS
# Three phases, each waiting for the one before (.WAIT), so that 'make -j3 signoff' runs
# side by side only what is independent: the lane's layout; then its sign-off and views
# beside the top's layout, which places the lane's abstract; then the top's sign-off, which
# reads the lane's report, beside the own checks, the hand-off views and the spread report,
# and last the check of the views. The flow itself always runs one step at a time (-j1).
signoff: lane-eco .WAIT lane-signoff lane-views top-eco .WAIT top-signoff checks-a checks-b views spread-report .WAIT views-check
