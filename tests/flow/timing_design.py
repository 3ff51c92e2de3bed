import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
FLOP = "DFFHQNx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"
OUTPUT_PINS = {"Y", "QN"}
RXD_BITS = 20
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
set_input_delay -clock rx_clk 100 [get_ports {{din rxd*}}]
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
  set_input_delay -clock rx_clk$lane -max 450 [get_ports rxd$lane*]
  set_input_delay -clock rx_clk$lane -min 60 [get_ports rxd$lane*]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
"""


class Module:
    """A netlist that keeps its connections, so that its parasitics can be written too."""

    def __init__(self, name):
        self.name = name
        self.ports = []
        self.cells = []
        self.wires = []
        self.count = 0

    def port(self, direction, name, width=None):
        self.ports.append((direction, name, width))

    def cell(self, master, name, pins):
        self.cells.append((master, name, pins))

    def wire(self):
        self.count += 1
        net = "n%d" % self.count
        self.wires.append(net)
        return net

    def chain(self, start, length):
        net = start
        for _ in range(length):
            out = self.wire()
            self.cell(BUFFER, "chain%d" % self.count, [("A", net), ("Y", out)])
            net = out
        return net

    def verilog(self):
        names = []
        lines = []
        for direction, name, width in self.ports:
            names.append(name)
            lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width else "", name))
        lines += ["  wire %s;" % net for net in self.wires]
        for master, name, pins in self.cells:
            escaped = "\\%s " % name if re.search(r"[^A-Za-z0-9_]", name) else name
            # Bits of one pin are joined into a concatenation, most significant first.
            connections = {}
            for pin, net in pins:
                base, _, bit = pin.partition("[")
                connections.setdefault(base, []).append((int(bit[:-1]) if bit else -1, net))
            text = []
            for base, bits in connections.items():
                if len(bits) == 1 and bits[0][0] < 0:
                    text.append(".%s(%s)" % (base, bits[0][1]))
                else:
                    text.append(".%s({%s})" % (base, ", ".join(net for _, net in sorted(bits, reverse=True))))
            lines.append("  %s %s (%s);" % (master, escaped, ", ".join(text)))
        return "module %s (%s);\n%s\nendmodule\n" % (self.name, ", ".join(names), "\n".join(lines))

    def spef(self, directions):
        """A SPEF with a star of 10 ohm wires and 0.5 fF at every pin, for every connected net.

        directions gives the pin directions of cells that are not in the kit (the partition)."""
        def escape(name):
            return re.sub(r"([\[\].$])", r"\\\1", name)

        names = {}

        def mapped(name):
            if name not in names:
                names[name] = "*%d" % (len(names) + 1)
            return names[name]

        nets = {}
        for direction, name, width in self.ports:
            for bit in range(width) if width else [None]:
                net = name if bit is None else "%s[%d]" % (name, bit)
                nets.setdefault(net, []).append(("P", net, "I" if direction == "input" else "O", None))
        for master, name, pins in self.cells:
            for pin, net in pins:
                direction = directions.get(master, {}).get(pin, "O" if pin in OUTPUT_PINS else "I")
                nets.setdefault(net, []).append(("I", "%s:%s" % (mapped(escape(name)), pin), direction, master))
        blocks = []
        for net, terminals in nets.items():
            # A port's bits keep their brackets, as bus bits, and every other name is escaped.
            port_bit = any(terminal[0] == "P" for terminal in terminals)
            token = mapped(net if port_bit else escape(net))
            drivers = [terminal for terminal in terminals if (terminal[0] == "I") == (terminal[2] == "O")]
            source = drivers[0][1] if drivers else terminals[0][1]
            lines = ["*D_NET %s %.6g" % (token, 0.0005 * len(terminals)), "*CONN"]
            for kind, node, direction, master in terminals:
                lines.append("*%s %s %s%s" % (kind, node, direction, " *D %s" % master if master else ""))
            lines.append("*CAP")
            lines += ["%d %s 0.0005" % (index + 1, terminal[1]) for index, terminal in enumerate(terminals)]
            loads = [terminal[1] for terminal in terminals if terminal[1] != source]
            if loads:
                lines.append("*RES")
                lines += ["%d %s %s 10" % (index + 1, source, load) for index, load in enumerate(loads)]
            blocks.append("\n".join(lines + ["*END", ""]))
        header = ['*SPEF "ieee 1481-1999"', '*DESIGN "%s"' % self.name, '*DATE "0"', '*VENDOR "test"', '*PROGRAM "test"',
                  '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
                  "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
                  "*NAME_MAP"]
        header += ["%s %s" % (token, name) for name, token in names.items()]
        header += ["", "*PORTS"]
        for direction, name, width in self.ports:
            for bit in range(width) if width else [None]:
                header.append("%s %s" % (name if bit is None else "%s[%d]" % (name, bit), "I" if direction == "input" else "O"))
        return "\n".join(header) + "\n\n" + "\n".join(blocks)


def lane_module(slow_bit=0, logic_depth=2, clock_depth=0, rxd_bits=RXD_BITS, rxd_clock_depth=0, extra_bus=False):
    """A partition with its four Gray buses, its rxd capture register, one rx_clk pipeline stage
    and a core_clk output.

    slow_bit delays bit 2 of the elastic write pointer, logic_depth sets the pipeline stage's
    buffers, clock_depth puts buffers in the clock of the stage's capture flop, and
    rxd_clock_depth in the clock of the rxd capture flops. extra_bus adds a Gray synchronizer
    that no report knows."""
    module = Module("mpa_lane")
    for direction, name in (("input", "rx_clk"), ("input", "core_clk"), ("input", "ring_clk"), ("input", "din"),
                            ("output", "dout")):
        module.port(direction, name)
    module.port("input", "rxd", RXD_BITS)
    buses = dict(BUSES)
    if extra_bus:
        buses["u_credit_fifo.u_sync_wr_gray"] = (3, "rx_clk")
    for bus, (width, launch_clock) in buses.items():
        capture_clock = "core_clk" if launch_clock == "rx_clk" else "rx_clk"
        fifo, sync = bus.split(".")
        pointer = sync.replace("u_sync_", "")
        for bit in range(width):
            gray = module.wire()
            module.cell(FLOP, "%s.%s[%d]$_DFF_P_" % (fifo, pointer, bit),
                        [("CLK", launch_clock), ("D", "din"), ("QN", gray)])
            if bus == "u_elastic_fifo.u_sync_wr_gray" and bit == 2:
                gray = module.chain(gray, slow_bit)
            module.cell(FLOP, "%s.stage1[%d]$_DFF_P_" % (bus, bit),
                        [("CLK", capture_clock), ("D", gray), ("QN", module.wire())])

    capture_clock = module.chain("rx_clk", rxd_clock_depth)
    for bit in range(rxd_bits):
        module.cell(FLOP, "u_lane_capture.capture_word[%d]$_DFF_P_" % bit,
                    [("CLK", capture_clock), ("D", "rxd[%d]" % bit), ("QN", module.wire())])

    first = module.wire()
    module.cell(FLOP, "pipe_first$_DFF_P_", [("CLK", "rx_clk"), ("D", "din"), ("QN", first)])
    second_clock = module.chain("rx_clk", clock_depth)
    module.cell(FLOP, "pipe_second$_DFF_P_", [("CLK", second_clock), ("D", module.chain(first, logic_depth)), ("QN", module.wire())])
    module.cell(FLOP, "out_reg$_DFF_P_", [("CLK", "core_clk"), ("D", "din"), ("QN", "dout")])
    module.cell(FLOP, "ring_reg$_DFF_P_", [("CLK", "ring_clk"), ("D", "din"), ("QN", module.wire())])
    return module


def top_module(lanes=4):
    module = Module("mpa_top")
    for name in ("core_clk", "ring_clk", "din") + tuple("rx_clk%d" % lane for lane in range(4)):
        module.port("input", name)
    for lane in range(4):
        module.port("input", "rxd%d" % lane, RXD_BITS)
    module.wires.append("feed")
    module.cell(FLOP, "feed_reg$_DFF_P_", [("CLK", "core_clk"), ("D", "din"), ("QN", "feed")])
    for lane in range(lanes):
        module.wires += ["out%d" % lane, "back%d" % lane]
        pins = [("rx_clk", "rx_clk%d" % lane), ("core_clk", "core_clk"), ("ring_clk", "ring_clk"), ("din", "feed"),
                ("dout", "out%d" % lane)]
        pins += [("rxd[%d]" % bit, "rxd%d[%d]" % (lane, bit)) for bit in range(RXD_BITS)]
        module.cell("mpa_lane", "u_lane%d" % lane, pins)
        module.cell(FLOP, "take_reg%d$_DFF_P_" % lane, [("CLK", "core_clk"), ("D", "out%d" % lane), ("QN", "back%d" % lane)])
    return module


def write_design(folder, lanes=4, parasitics=False, **lane_options):
    """Writes the netlists and constraints, and gives the arguments that name them.

    With parasitics, each level gets a SPEF of its own and the figures are not estimates."""
    folder = pathlib.Path(folder)
    crossings = folder / "crossings.sdc"
    crossings.write_text(CROSSINGS_SDC)
    (folder / "lane.sdc").write_text(LANE_SDC.format(crossings=crossings))
    (folder / "top.sdc").write_text(TOP_SDC)
    lane = lane_module(**lane_options)
    top = top_module(lanes)
    (folder / "lane.v").write_text(lane.verilog())
    (folder / "top.v").write_text(top.verilog())
    arguments = ["--lane-netlist", str(folder / "lane.v"), "--top-netlist", str(folder / "top.v"),
                 "--lane-sdc", str(folder / "lane.sdc"), "--lane-crossings", str(crossings)]
    if not parasitics:
        return arguments + ["--lane-spef", "none", "--top-spef", "none", "--estimate", "synthetic design without parasitics"]
    directions = {"mpa_lane": {name if not width else "%s[%d]" % (name, bit): "I" if direction == "input" else "O"
                               for direction, name, width in lane.ports for bit in (range(width) if width else [0])}}
    (folder / "lane.spef").write_text(lane.spef({}))
    (folder / "top.spef").write_text(top.spef(directions))
    return arguments + ["--lane-spef", str(folder / "lane.spef"), "--top-spef", str(folder / "top.spef")]


def join_parasitics(folder):
    """Joins the two levels' SPEF with the project's script and gives the flat file."""
    folder = pathlib.Path(folder)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "flat_spef.py"), "--top", str(folder / "top.spef"),
                             "--lane", str(folder / "lane.spef"), "--out", str(folder / "flat.spef")],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise AssertionError(result.stdout + result.stderr)
    return str(folder / "flat.spef")


def run_check(script, arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script)] + arguments,
                          cwd=ROOT, capture_output=True, text=True)
