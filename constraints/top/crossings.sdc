# RESETS
# The raw resets are asynchronous. Each reaches its reset synchronizer, the plain flops
# that carry it into the other domains and the partitions' reset pins within one period,
# so that every domain sees a reset within the same few cycles.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rx_rst_n* core_rst_n ring_rst_n}]
# The raw resets have no hold relation to any clock.
set_false_path -hold -from [get_ports {rx_rst_n* core_rst_n ring_rst_n}]

# RING AND CORE REGISTERS
# Between ring_clk and core_clk the top has only handshake toggles into two-flop
# synchronizers and argument or result registers that stay still until the toggle has
# passed them. One core period bounds every such path in both directions.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same bound from the core back to the ring.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The handshake crossings have no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Likewise from the core back to the ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
