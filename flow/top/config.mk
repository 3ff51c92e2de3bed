export DESIGN_NAME = mpa_top
export DESIGN_NICKNAME = top
export MPA_LEVEL = top
export MACROS = fakeram_256x128 fakeregfile_128x64

# LANE PARTITION
# The partition is a hardened macro here, timed by the lane flow's own views of each corner.
LANE_VIEWS ?= build/lane/abstract
export ADDITIONAL_LEFS = $(LANE_VIEWS)/mpa_lane.lef
export ADDITIONAL_SLOW_LIBS = $(LANE_VIEWS)/mpa_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(LANE_VIEWS)/mpa_lane_fast.lib
export ADDITIONAL_TYPICAL_LIBS = $(LANE_VIEWS)/mpa_lane_typical.lib
LANE_GDS ?= build/lane/results/asap7/lane/eco/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)

include flow/lib/platform.mk

# SOURCES
export VERILOG_FILES ?= $(shell python3 scripts/design_files.py designs/top.json)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = mpa_lane
export SYNTH_CANONICALIZE_TCL = flow/top/synth_arrays.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The flow reads the func constraints with scan_en left free, so that repair buffers the
# scan enable and fixes hold on the shift paths too. Sign-off holds it in each mode.
export SDC_FILE = $(WORK_HOME)/flow_func.sdc
export MPA_SDC = $(SDC_FILE)

# FLOORPLAN
include flow/top/outline.mk
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = flow/top/floorplan.tcl
export PDN_TCL = flow/top/pdn.tcl
export LAYER_PARASITICS_FILE = flow/top/setup.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = flow/top/global_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/top/scan.tcl
export PRE_RESIZE_TCL = flow/top/resize.tcl
export POST_DETAIL_PLACE_TCL = flow/top/place.tcl

# REPAIR MARGINS
# The routed top read worse at sign-off than the flow's estimates: 12 pins up to 84 ps over
# the slew limit and the trace read-out 14 ps short of setup (run T3). Hold is repaired with
# the ECO's margin of 5 ps, and flow/top/hold.sdc and the tree stage add more at the
# partitions. With 16 ps, most scan links between flops of one clock leaf, which read about
# 13 ps at FF, took a hold buffer each, and the tree stage added 3,263 buffers where 5 ps
# gave 1,111; the ECO repairs what routing takes off the smaller margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 5

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = flow/top/clock.tcl
export POST_CTS_TCL = flow/top/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
