kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 2.0 }

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["rxd*"]
modes = ["func"]
input_ns = [0.060, 0.450]
against = "pin"

[[timing.port]]
name = ["trig_in"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["trig_out"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_pair_cycles"
max = 198

[[goal]]
figure = "bench_max_trigger_cycles"
max = 9

# Outline at RTL freeze: four partitions stacked with their channels, the SRAM columns beside them
[[goal]]
figure = "die_area_um2"
max = 76184

# Release 1.1: clock gating, on the release 1.0 workload (1.0: 170.6 mW with the four partitions)
[[goal]]
figure = "power_mw"
max = 130.0

# Release 1.2: the top's clock tree closed before routing (1.1: +7.9 ps; T9: +32.3 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.030
