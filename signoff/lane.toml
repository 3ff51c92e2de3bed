include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[vars]
odb = "build/lane/results/asap7/lane/eco/6_final.odb"

[files]
synth = "build/lane/results/asap7/lane/base/1_2_yosys.v"
odb = "$odb"
gds = "build/lane/results/asap7/lane/eco/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n", "core_rst_n", "ring_rst_n"]
to = ["u_rx_reset_sync.*", "u_core_reset_sync.*", "u_ring_reset_sync.*", "u_rx_reset_flops.stage1", "u_core_reset_flops.stage1"]
reason = "each raw reset enters its own domain through a reset synchronizer and the other domains through two plain flops that feed the FIFO sequencers"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_fifo.wr_gray", "u_elastic_fifo.rd_gray", "u_event_fifo.wr_gray", "u_event_fifo.shown_bin[3]", "u_event_fifo.rd_gray"]
reason = "Gray pointers of the elastic and event FIFOs; synthesis shares the event FIFO's write pointer top bit with its shown count"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_fifo.u_wr_seq.running", "u_elastic_fifo.u_wr_seq.done", "u_elastic_fifo.u_rd_seq.running", "u_elastic_fifo.u_rd_seq.done", "u_event_fifo.u_wr_seq.running", "u_event_fifo.u_wr_seq.done", "u_event_fifo.u_rd_seq.running", "u_event_fifo.u_rd_seq.done"]
reason = "FIFO reset sequencer flags, each of which changes alone"

[[crossing]]
scheme = "synchroniser"
from = ["rx_ready", "rx_locked", "lane_ready", "u_lane_regs.config_valid", "u_lane_regs.copy_ack", "u_lane_regs.copy_request", "u_lane_regs.snapshot_ack", "u_lane_regs.snapshot_request"]
reason = "lane status levels and the request and acknowledge levels of the configuration copy and the counter snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_fifo.entry", "u_event_fifo.entry"]
to = ["u_elastic_fifo.out_data", "u_event_fifo.out_index"]
reason = "FIFO entries are read only after the write pointer that covers them has been synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_lane_regs.copy_data"]
to = ["u_lane_regs.correct_enable", "u_lane_regs.seed"]
reason = "the configuration copy is held from its request until the synchronized request has loaded it"

[[crossing]]
scheme = "qualified"
from = ["u_lane_regs.corrected_hold", "u_lane_regs.uncorrectable_hold", "u_lane_regs.drops_hold"]
to = ["u_lane_regs.corrected_ring", "u_lane_regs.uncorrectable_ring", "u_lane_regs.drops_ring"]
reason = "the counter holding registers are held from the snapshot until the synchronized acknowledgement has loaded the ring registers"

# PORT BUDGETS
# The partition's own budgets, from the specification's timing budgets: 300 ps outside the
# partition on the core side, 4.5 ns on the ring, the PHY window at the rx_clk pin, and
# 4.5 ns on every port in shift.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["rxd*"]
modes = ["func"]
input_ns = [0.060, 0.450]
against = "pin"

[[timing.port]]
name = ["pay_credit", "evt_credit", "scan_in[0]", "scan_in[1]", "scan_in[2]"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["pay_valid", "pay_data*", "pay_tag*", "evt_valid", "evt_index*", "lane_ready", "lane_locked", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["ring_in*", "lane_id*", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_out*", "scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 4.5]
