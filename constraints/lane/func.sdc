# CLOCKS
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {rx_clk core_clk}]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in functional use; the shift mode is timed with its own constraints.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
set rx_side [at_mean_arrival rx_clk]
set core_side [at_mean_arrival core_clk]
set ring_side [at_mean_arrival ring_clk]

# PHY INTERFACE
# The PHY's window is given at the rx_clk pin, so rxd is timed against the pin and not
# against the tree's mean arrival.
set_input_delay -clock rx_clk -max 450 [get_ports rxd*]
set_input_delay -clock rx_clk -min 60 [get_ports rxd*]

# CORE INTERFACE
set core_inputs [get_ports {pay_credit evt_credit}]
set core_outputs [get_ports {pay_valid pay_data* pay_tag* evt_valid evt_index* lane_ready lane_locked}]
set_input_delay {*}$core_side -max 300 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 300 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# RING INTERFACE
# lane_id is tied at the top and read only by the ring node.
set ring_inputs [get_ports {ring_in_valid ring_in_data* lane_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_side -max 4500 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 4500 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# SCAN PORTS
# With scan_en low the chains carry no data, but the scan flops still check SI. Each chain's
# ports take the budget of the other ports of its clock.
set_input_delay {*}$rx_side -max 300 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$rx_side -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$rx_side -max 300 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$rx_side -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$core_side -max 300 [get_ports {scan_in[2]}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$core_side -max 300 [get_ports {scan_out[2]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[2]}]
set_input_delay {*}$ring_side -max 4500 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_side -max 4500 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[3]}]

# RESETS
# The raw resets are asynchronous. Each gets an input delay on its own clock only so that
# the bound on it among the crossings has a launch point.
set_input_delay {*}$rx_side 0 [get_ports rx_rst_n]
set_input_delay {*}$core_side 0 [get_ports core_rst_n]
set_input_delay {*}$ring_side 0 [get_ports ring_rst_n]

# CROSSINGS
source constraints/lane/crossings.sdc
