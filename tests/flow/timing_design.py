import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
FLOP = "DFFHQNx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"
# Gray buses by their first synchronizer stage: width and launch clock
BUSES = {
    "u_elastic_fifo.u_sync_wr_gray": (6, "rx_clk"),
    "u_elastic_fifo.u_sync_rd_gray": (6, "core_clk"),
    "u_event_fifo.u_sync_wr_gray": (4, "rx_clk"),
    "u_event_fifo.u_sync_rd_gray": (4, "core_clk"),
}
LANE_SDC = """\
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock rx_clk 100 [get_ports din]
set_output_delay -clock core_clk 100 [get_ports dout]
source {crossings}
"""
CROSSINGS_SDC = """\
set_max_delay -ignore_clock_latency 700 -to [get_pins {*.u_sync_wr_gray.stage1*/D *.u_sync_rd_gray.stage1*/D}]
set_false_path -hold -to [get_pins {*.u_sync_wr_gray.stage1*/D *.u_sync_rd_gray.stage1*/D}]
"""
TOP_SDC = """\
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 1000 [get_ports rx_clk$lane]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
"""


class Netlist:
    def __init__(self):
        self.lines = []
        self.count = 0

    def cell(self, master, name, pins):
        connections = ", ".join(".%s(%s)" % pin for pin in pins)
        self.lines.append("  %s %s (%s);" % (master, name, connections))

    def chain(self, start, length):
        net = start
        for _ in range(length):
            self.count += 1
            out = "n%d" % self.count
            self.cell(BUFFER, "chain%d" % self.count, [("A", net), ("Y", out)])
            net = out
        return net

    def wire(self):
        self.count += 1
        return "n%d" % self.count


def lane_netlist(slow_bit=0, logic_depth=2, clock_depth=0):
    """A partition with its four Gray buses, one rx_clk pipeline stage and a core_clk output.

    slow_bit delays bit 2 of the elastic write pointer, logic_depth sets the pipeline stage's
    buffers, and clock_depth puts buffers in the clock of the stage's capture flop."""
    netlist = Netlist()
    for bus, (width, launch_clock) in BUSES.items():
        capture_clock = "core_clk" if launch_clock == "rx_clk" else "rx_clk"
        fifo, sync = bus.split(".")
        pointer = sync.replace("u_sync_", "")
        for bit in range(width):
            gray = netlist.wire()
            netlist.cell(FLOP, "\\%s.%s[%d]$_DFF_P_ " % (fifo, pointer, bit),
                         [("CLK", launch_clock), ("D", "din"), ("QN", gray)])
            if bus == "u_elastic_fifo.u_sync_wr_gray" and bit == 2:
                gray = netlist.chain(gray, slow_bit)
            netlist.cell(FLOP, "\\%s.stage1[%d]$_DFF_P_ " % (bus, bit),
                         [("CLK", capture_clock), ("D", gray), ("QN", netlist.wire())])

    first = netlist.wire()
    netlist.cell(FLOP, "\\pipe_first$_DFF_P_ ", [("CLK", "rx_clk"), ("D", "din"), ("QN", first)])
    second_clock = netlist.chain("rx_clk", clock_depth)
    netlist.cell(FLOP, "\\pipe_second$_DFF_P_ ", [("CLK", second_clock), ("D", netlist.chain(first, logic_depth)), ("QN", netlist.wire())])
    netlist.cell(FLOP, "\\out_reg$_DFF_P_ ", [("CLK", "core_clk"), ("D", "din"), ("QN", "dout")])
    netlist.cell(FLOP, "\\ring_reg$_DFF_P_ ", [("CLK", "ring_clk"), ("D", "din"), ("QN", netlist.wire())])

    wires = "".join("  wire n%d;\n" % index for index in range(1, netlist.count + 1))
    return ("module mpa_lane (rx_clk, core_clk, ring_clk, din, dout);\n"
            "  input rx_clk, core_clk, ring_clk, din;\n  output dout;\n" + wires
            + "\n".join(netlist.lines) + "\nendmodule\n")


def top_netlist():
    lines = ["module mpa_top (core_clk, ring_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, din);",
             "  input core_clk, ring_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, din;",
             "  wire feed;"]
    lines.append("  %s \\feed_reg$_DFF_P_  (.CLK(core_clk), .D(din), .QN(feed));" % FLOP)
    for lane in range(4):
        lines.append("  wire out%d, back%d;" % (lane, lane))
        lines.append("  mpa_lane u_lane%d (.rx_clk(rx_clk%d), .core_clk(core_clk), .ring_clk(ring_clk), .din(feed), .dout(out%d));" % (lane, lane, lane))
        lines.append("  %s \\take_reg%d$_DFF_P_  (.CLK(core_clk), .D(out%d), .QN(back%d));" % (FLOP, lane, lane, lane))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_design(folder, **lane_options):
    """Writes the netlists and constraints, and gives the arguments that name them."""
    folder = pathlib.Path(folder)
    crossings = folder / "crossings.sdc"
    crossings.write_text(CROSSINGS_SDC)
    (folder / "lane.sdc").write_text(LANE_SDC.format(crossings=crossings))
    (folder / "top.sdc").write_text(TOP_SDC)
    (folder / "lane.v").write_text(lane_netlist(**lane_options))
    (folder / "top.v").write_text(top_netlist())
    return ["--lane-netlist", str(folder / "lane.v"), "--lane-spef", "none",
            "--top-netlist", str(folder / "top.v"), "--top-spef", "none",
            "--lane-sdc", str(folder / "lane.sdc"), "--lane-crossings", str(crossings),
            "--estimate", "synthetic design without parasitics"]


def run_check(script, arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script)] + arguments,
                          cwd=ROOT, capture_output=True, text=True)
