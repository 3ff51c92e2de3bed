export PLATFORM = asap7

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# mpa_clock_gate instantiates the kit's clock gate cell in place of its latch model.
export VERILOG_DEFINES = -D MPA_ICG_CELL
export ADDITIONAL_LEFS += $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
# The SRAM views are typical only, so both corners read the same file and the SDC derates it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_TYPICAL_LIBS)

# FLOORPLAN AND PLACEMENT
# The fakeregfile and fakeram views have no layout, so the GDS merge must accept them empty.
export GDS_ALLOW_EMPTY = fake.*

# CLOCK TREE AND REPAIR
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
