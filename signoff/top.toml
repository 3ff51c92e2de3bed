include = "signoff/top.limits.toml"
design = "designs/top.json"

[vars]
odb = "build/top/results/asap7/top/eco/6_final.odb"
lane_views = "build/lane/abstract"
lane_results = "build/lane/results/asap7/lane/eco"

[files]
synth = "build/top/results/asap7/top/base/1_2_yosys.v"
odb = "$odb"
gds = "build/top/results/asap7/top/eco/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# The lane partition, hardened once and placed four times. Its views are written by
# 'make lane-abstract', one corner to a session, from a constraint file without a
# driving cell on the clock port.
[[macro]]
name = "mpa_lane"
lef = "$lane_views/mpa_lane.lef"
gds = "$lane_results/6_final.gds"
lib = { slow = "$lane_views/mpa_lane_slow.lib", typical = "$lane_views/mpa_lane_typical.lib", fast = "$lane_views/mpa_lane_fast.lib" }
report = "build/signoff/lane/report.json"

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties the top's own scan outputs low"

# SCAN PORT BUDGETS
# In func the scan ports carry no data, but the scan flops still check SI. Each chain's ports
# take the budget of the other ports of its clock: the PHY's latest arrival on rx_clk, the
# timebase budgets on core_clk and the ring's on ring_clk, with the shift mode's earliest
# arrival of 0 ps. The rx chains' outputs have no such port and take the partition's own
# 300 ps.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[4]", "scan_in[5]", "scan_in[8]", "scan_in[9]", "scan_in[12]", "scan_in[13]"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[4]", "scan_out[5]", "scan_out[8]", "scan_out[9]", "scan_out[12]", "scan_out[13]"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in[2]", "scan_in[6]", "scan_in[10]", "scan_in[14]", "scan_in[16]", "scan_in[17]", "scan_in[18]"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_out[2]", "scan_out[6]", "scan_out[10]", "scan_out[14]", "scan_out[16]", "scan_out[17]", "scan_out[18]"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_in[3]", "scan_in[7]", "scan_in[11]", "scan_in[15]", "scan_in[19]"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out[3]", "scan_out[7]", "scan_out[11]", "scan_out[15]", "scan_out[19]"]
modes = ["func"]
output_ns = [0.0, 4.5]

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.*", "u_ring_reset_sync.*", "u_top_regs.u_sync_core_reset.stage1", "u_top_regs.u_sync_ring_reset.stage1"]
reason = "core_rst_n and ring_rst_n enter their own domains through reset synchronizers, and each enters the other domain of the top's handshakes through two plain flops"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rx_rst_n*", "core_rst_n", "ring_rst_n"]
to = ["u_lane*.rx_rst_n", "u_lane*.core_rst_n", "u_lane*.ring_rst_n"]
reason = "every raw reset also goes straight to the partitions' reset pins; each partition synchronizes its three resets itself, which the lane's own crossings check covers"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_config_source.request", "u_top_regs.u_command_source.request", "u_top_regs.u_alloc_source.request", "u_top_regs.u_trace_source.request", "u_top_regs.u_hist_source.request", "u_top_regs.u_status_source.request"]
reason = "request toggles of the ring-to-core handshakes, each a single bit that changes once a request"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_config_sink.acknowledge", "u_top_regs.u_command_sink.acknowledge", "u_top_regs.u_alloc_sink.acknowledge", "u_top_regs.u_trace_sink.acknowledge", "u_top_regs.u_hist_sink.acknowledge", "u_top_regs.u_status_sink.acknowledge"]
reason = "acknowledge toggles of the same handshakes back into the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.core_reset_seen"]
reason = "the ring side's view of the core reset, a single flop that the core waits on before it starts a request held over its reset"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.ring_trigger_enable", "u_top_regs.ring_trigger_kind", "u_top_regs.ring_trigger_vc", "u_top_regs.ring_pattern_flat", "u_top_regs.ring_mask_flat", "u_top_regs.ring_post_trigger_count", "u_top_regs.ring_trig_in_enable", "u_top_regs.ring_trig_out_forward", "u_top_regs.command_args", "u_top_regs.alloc_slot_args", "u_top_regs.alloc_vc_args", "u_top_regs.trace_args", "u_top_regs.hist_word_args", "u_top_regs.hist_lane_args"]
reason = "ring-side configuration and argument registers stay still from the request toggle until the acknowledgement returns, and the core side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.trace_refused_held", "u_top_regs.hist_held", "u_top_regs.status_held", "u_trace_write.read_data"]
reason = "core-side results are loaded before the acknowledge toggle and held until the next request, and the ring side loads them only on the synchronized acknowledgement"
