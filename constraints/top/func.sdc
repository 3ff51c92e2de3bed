# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 1000 [get_ports rx_clk$lane]
}
set_clock_uncertainty -setup 30 [get_clocks {core_clk rx_clk*}]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is off in functional use; the shift mode is timed with its own constraints.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set ring_side [at_mean_arrival ring_clk]

# PHY INTERFACE
# The PHY's window is given at the rx_clk pin, so rxd is timed against the pin.
foreach lane {0 1 2 3} {
  set_input_delay -clock rx_clk$lane -max 450 [get_ports rxd$lane*]
  set_input_delay -clock rx_clk$lane -min 60 [get_ports rxd$lane*]
}

# LANE RX SCAN CHAINS
# The top has no register of its own on rx_clk, so these ports count from the clock's edge
# at its pin. The inputs take the PHY's latest arrival and the shift mode's earliest, 0 ps,
# so that the flow, which reads only these constraints, repairs hold for shift as well. The
# outputs leave a partition register behind the partition's own tree of about 200 ps, so they
# take the 300 ps that the partition itself leaves outside its scan outputs.
foreach lane {0 1 2 3} {
  set rx_side [at_mean_arrival rx_clk$lane]
  set rx_inputs [get_ports [list "scan_in\[[expr {4 * $lane}]\]" "scan_in\[[expr {4 * $lane + 1}]\]"]]
  set rx_outputs [get_ports [list "scan_out\[[expr {4 * $lane}]\]" "scan_out\[[expr {4 * $lane + 1}]\]"]]
  set_input_delay {*}$rx_side -max 450 $rx_inputs
  set_input_delay {*}$rx_side -min 0 $rx_inputs
  set_output_delay {*}$rx_side -max 300 $rx_outputs
  set_output_delay {*}$rx_side -min 0 $rx_outputs
}

# TIMEBASE INTERFACE
# The core_clk scan chains take the budget of the timebase ports.
set core_inputs [get_ports {trig_in scan_in[2] scan_in[6] scan_in[10] scan_in[14] scan_in[16] scan_in[17] scan_in[18]}]
set core_outputs [get_ports {trig_out scan_out[2] scan_out[6] scan_out[10] scan_out[14] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_side -max 500 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 450 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# RING INTERFACE
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[3] scan_in[7] scan_in[11] scan_in[15] scan_in[19]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[3] scan_out[7] scan_out[11] scan_out[15] scan_out[19]}]
set_input_delay {*}$ring_side -max 4500 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 4500 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# RESETS
# The raw resets are asynchronous. Each gets an input delay on its own clock only so that
# the bound on it among the crossings has a launch point.
foreach lane {0 1 2 3} {
  set_input_delay -clock rx_clk$lane 0 [get_ports rx_rst_n$lane]
}
set_input_delay {*}$core_side 0 [get_ports core_rst_n]
set_input_delay {*}$ring_side 0 [get_ports ring_rst_n]

# CROSSINGS
source constraints/top/crossings.sdc
