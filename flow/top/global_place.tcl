# SCAN ENABLE
# The timing-driven placer's rebuffering stops on the scan enable's 6,102 loads
# ([CRITICAL RSZ-2008] wire step options empty), so the net is held out of it, and out of the
# port buffering that precedes it. The resize step buffers it.
set_dont_touch [get_nets scan_en]
