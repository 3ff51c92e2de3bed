kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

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

[[goal]]
figure = "bench_pair_cycles"
max = 198

# Outline at RTL freeze: 56% utilization of the frozen RTL's synthesized area with scan, plus the SRAM
[[goal]]
figure = "die_area_um2"
max = 7646

# Release 1.1: clock gating, on the release 1.0 workload (1.0: 18.2 mW and 29,473 cells)
[[goal]]
figure = "power_mw"
max = 14.0

[[goal]]
figure = "synth_cells"
max = 28400
