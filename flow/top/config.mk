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

include flow/lib/platform.mk

# SOURCES
export VERILOG_FILES ?= $(shell python3 scripts/design_files.py designs/top.json)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = mpa_lane
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SDC_FILE = constraints/top/func.sdc
export MPA_SDC = constraints/top/func.sdc

# FLOORPLAN
export DIE_AREA = 0 0 170.1 459.54
export CORE_AREA = 1.08 1.08 169.02 458.46
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = flow/top/floorplan.tcl
export PDN_TCL = flow/top/pdn.tcl
export LAYER_PARASITICS_FILE = flow/top/setup.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/top/scan.tcl

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = flow/top/clock.tcl
export POST_CTS_TCL = flow/top/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
