# RESETS
# The raw resets are asynchronous. Each reaches its reset synchronizer, the plain flops
# that carry it into the other domains and the partitions' reset pins within one period,
# so that every domain sees a reset within the same few cycles.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rx_rst_n* core_rst_n ring_rst_n}]
# The raw resets have no hold relation to any clock.
set_false_path -hold -from [get_ports {rx_rst_n* core_rst_n ring_rst_n}]

# HANDSHAKE TOGGLES
# Request toggles into core_clk and acknowledge toggles back into ring_clk, and the ring
# side's view of the core reset into core_clk. Each changes alone and reaches its two-flop
# synchronizer within one core period. Only the D pins are named, so that the scan
# connection into each first stage keeps its own timing.
set_max_delay -ignore_clock_latency 1000 -to [get_pins {u_top_regs.u_*_sink.u_sync_request.stage1*/D u_top_regs.u_*_source.u_sync_acknowledge.stage1*/D u_top_regs.u_sync_core_reset_seen.stage1*/D}]
# The toggles cross between asynchronous clocks and have no hold relation.
set_false_path -hold -to [get_pins {u_top_regs.u_*_sink.u_sync_request.stage1*/D u_top_regs.u_*_source.u_sync_acknowledge.stage1*/D u_top_regs.u_sync_core_reset_seen.stage1*/D}]

# HELD ARGUMENTS
# The ring copy of the configuration and the command, allocation and read arguments stay
# still from their request toggle until the acknowledgement returns, and the core takes
# them only after the toggle has passed two synchronizer stages. They are given the same
# one core period as the toggle, so they settle no later than it does.
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_top_regs.ring_trigger_enable* u_top_regs.ring_trigger_kind* u_top_regs.ring_trigger_vc* u_top_regs.ring_pattern_flat* u_top_regs.ring_mask_flat* u_top_regs.ring_post_trigger_count* u_top_regs.ring_trig_in_enable* u_top_regs.ring_trig_out_forward* u_top_regs.command_args* u_top_regs.alloc_slot_args* u_top_regs.alloc_vc_args* u_top_regs.trace_args* u_top_regs.hist_word_args* u_top_regs.hist_lane_args*}] -to [get_clocks core_clk]
# The held arguments have no hold relation to core_clk.
set_false_path -hold -from [get_cells {u_top_regs.ring_trigger_enable* u_top_regs.ring_trigger_kind* u_top_regs.ring_trigger_vc* u_top_regs.ring_pattern_flat* u_top_regs.ring_mask_flat* u_top_regs.ring_post_trigger_count* u_top_regs.ring_trig_in_enable* u_top_regs.ring_trig_out_forward* u_top_regs.command_args* u_top_regs.alloc_slot_args* u_top_regs.alloc_vc_args* u_top_regs.trace_args* u_top_regs.hist_word_args* u_top_regs.hist_lane_args*}] -to [get_clocks core_clk]

# HELD RESULTS
# The trace word, the refusal, the histogram word and the status snapshot are loaded on
# core_clk no later than the acknowledge toggle and held until the next request. The ring
# takes them only after the toggle has passed two ring_clk stages.
set_max_delay -ignore_clock_latency 1000 -from [get_cells {u_top_regs.trace_refused_held* u_top_regs.hist_held* u_top_regs.status_held* u_trace_write.read_data*}] -to [get_clocks ring_clk]
# The held results have no hold relation to ring_clk.
set_false_path -hold -from [get_cells {u_top_regs.trace_refused_held* u_top_regs.hist_held* u_top_regs.status_held* u_trace_write.read_data*}] -to [get_clocks ring_clk]
