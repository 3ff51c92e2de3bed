# RESETS
# The raw resets are asynchronous. Each reaches its reset synchronizer and the plain flops
# that carry it into the other domains within one period, so that every domain sees a reset
# within the same few cycles.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rx_rst_n core_rst_n ring_rst_n}]
# The raw resets have no hold relation to any clock.
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n ring_rst_n}]

# GRAY POINTERS
# Elastic and event FIFO pointers in both directions. Each bit reaches its synchronizer
# within 700 ps of its launch, so that the bus is sampled at most one code apart. Only the
# D pins are named, so that the scan connection into each first stage keeps its own timing.
set_max_delay -ignore_clock_latency 700 -to [get_pins {*.u_sync_wr_gray.stage1*/D *.u_sync_rd_gray.stage1*/D}]
# Gray pointers cross between asynchronous clocks and have no hold relation.
set_false_path -hold -to [get_pins {*.u_sync_wr_gray.stage1*/D *.u_sync_rd_gray.stage1*/D}]

# SINGLE BIT SYNCHRONIZERS
# FIFO sequencer flags, lane status and the handshake toggles. Each changes alone and
# reaches its two-flop synchronizer within one period of the faster clock.
set_max_delay -ignore_clock_latency 1000 -to [get_pins {*.u_sync_wr_state.stage1*/D *.u_sync_rd_state.stage1*/D u_sync_rx_ready.stage1*/D u_sync_locked.stage1*/D u_lane_regs.u_sync_*.stage1*/D}]
# Synchronizer inputs cross between asynchronous clocks and have no hold relation.
set_false_path -hold -to [get_pins {*.u_sync_wr_state.stage1*/D *.u_sync_rd_state.stage1*/D u_sync_rx_ready.stage1*/D u_sync_locked.stage1*/D u_lane_regs.u_sync_*.stage1*/D}]

# HELD DATA
# FIFO entries are read on core_clk only after the write pointer that covers them has
# passed two synchronizer stages, so one core period bounds the path to the read register.
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_elastic_fifo.entry* u_event_fifo.entry*}] -to [get_clocks core_clk]
# FIFO entries have no hold relation to the read clock.
set_false_path -hold -from [get_cells {u_elastic_fifo.entry* u_event_fifo.entry*}] -to [get_clocks core_clk]
# The configuration copy is loaded on ring_clk with its request and taken on rx_clk only
# after the request has passed two synchronizer stages.
set_max_delay -ignore_clock_latency 1000 -from [get_cells u_lane_regs.copy_data*] -to [get_clocks rx_clk]
# The configuration copy has no hold relation to rx_clk.
set_false_path -hold -from [get_cells u_lane_regs.copy_data*] -to [get_clocks rx_clk]
# The counter holding registers are loaded on rx_clk before the snapshot acknowledgement,
# which passes two ring_clk stages before the ring registers take them.
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_lane_regs.corrected_hold* u_lane_regs.uncorrectable_hold* u_lane_regs.drops_hold*}] -to [get_clocks ring_clk]
# The counter holding registers have no hold relation to ring_clk.
set_false_path -hold -from [get_cells {u_lane_regs.corrected_hold* u_lane_regs.uncorrectable_hold* u_lane_regs.drops_hold*}] -to [get_clocks ring_clk]
