
# FLOW HOLD UNCERTAINTY
# The routed top (run T4) read hold at the partitions' input pins 18 ps worse at sign-off
# than the flow's last estimate, against 10 to 13 ps elsewhere. The flow repairs those
# checks with 6 ps more uncertainty than the rest.
set_clock_uncertainty -hold 14 [get_pins {u_lane*/rx_clk u_lane*/core_clk u_lane*/ring_clk}]
