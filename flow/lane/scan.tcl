# SCAN CHAINS
mpa::stitch_scan_chains {rx_clk {0 1} core_clk {2} ring_clk {3}}
