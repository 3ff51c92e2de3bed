# SCAN CHAINS
# The partitions carry chains 0 to 15 through the top's own scan ports. The top's own
# flops make chains 16 to 18 on core_clk and 19 on ring_clk.
mpa::stitch_scan_chains {core_clk {16 17 18} ring_clk {19}}
