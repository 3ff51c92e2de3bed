export DESIGN_NAME = mpa_lane
export DESIGN_NICKNAME = lane
export MPA_LEVEL = lane
export MACROS = fakeregfile_128x64

include flow/lib/platform.mk

# SOURCES
export VERILOG_FILES ?= $(shell python3 scripts/design_files.py designs/lane.json)
export SYNTH_HDL_FRONTEND = slang

# The flow reads the func constraints with scan_en left free, so that repair buffers the
# scan enable and fixes hold on the shift paths too. Sign-off holds it in each mode.
export SDC_FILE = $(WORK_HOME)/flow_func.sdc
export MPA_SDC = $(SDC_FILE)

# FLOORPLAN
include flow/lane/outline.mk
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = flow/lane/floorplan.tcl
export PDN_TCL = flow/lane/pdn.tcl
export LAYER_PARASITICS_FILE = flow/lane/setup.tcl

# PLACEMENT
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = flow/lane/scan.tcl
export POST_DETAIL_PLACE_TCL = flow/lane/place.tcl

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = flow/lane/clock.tcl
export POST_CTS_TCL = flow/lane/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
