import os
import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from timing_design import (CROSSINGS_SDC, FLOP, LANE_SDC, TOP_SDC, join_parasitics, lane_module,  # noqa: E402
                           run_check, top_module, write_design)

GATE = "ICGx2_ASAP7_75t_L"
LEAF_BUFFER = "BUFx4_ASAP7_75t_L"
STRONG_BUFFER = "BUFx12_ASAP7_75t_L"
PARTITION_CLOCKS = ("rx_clk", "core_clk", "ring_clk")
# Buffers in front of the top's memory registers, which land them within a few ps of the
# memory clock behind its gate and strong buffer
WRITER_DEPTH = 3
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
PORT_CLOCKS = ("core_clk", "ring_clk")

# The partition's timing view, as far as the top's clock pins need it
LANE_VIEW = """\
library (mpa_lane_{corner}) {{
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  type (rxd_bus) {{
    base_type : array;
    data_type : bit;
    bit_width : 20;
    bit_from : 19;
    bit_to : 0;
    downto : true;
  }}
  cell (mpa_lane) {{
    pin (rx_clk) {{ direction : input; clock : true; capacitance : {clock_pin}; }}
    pin (core_clk) {{ direction : input; clock : true; capacitance : {clock_pin}; }}
    pin (ring_clk) {{ direction : input; clock : true; capacitance : {clock_pin}; }}
    pin (din) {{ direction : input; capacitance : 0.5; }}
    pin (dout) {{ direction : output; }}
    bus (rxd) {{ bus_type : rxd_bus; direction : input; capacitance : 0.5; }}
  }}
}}
"""

# Stands in for sta and prints the records of the level and corner that it is asked for.
FAKE_TOOL = """#!/bin/sh
case "$CHECK_LIBERTY" in
*_FF_*) corner=fast ;;
*) corner=slow ;;
esac
case "$CHECK_DESIGN $corner" in
"lane slow") cat <<'RECORDS'
{lane}
RECORDS
;;
"lane fast") cat <<'RECORDS'
{lane_fast}
RECORDS
;;
"flat slow") cat <<'RECORDS'
{flat}
RECORDS
;;
"flat fast") cat <<'RECORDS'
{flat_fast}
RECORDS
;;
"top slow") cat <<'RECORDS'
{top}
RECORDS
;;
"top fast") cat <<'RECORDS'
{top_fast}
RECORDS
;;
esac
"""
# Port registers of the synthetic top, and a reset input bounded by set_max_delay alone
PORT_SDC = """\
set_input_delay -clock core_clk 500 [get_ports trig_in]
set_output_delay -clock core_clk 450 [get_ports trig_out]
set_input_delay -clock ring_clk 4500 [get_ports ring_in]
set_output_delay -clock ring_clk 4500 [get_ports ring_out]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
"""


# SYNTHETIC GATED DESIGN
def clock_gate(module, name, clock):
    gated = module.wire()
    module.cell(GATE, name, [("CLK", clock), ("ENA", "din"), ("SE", "din"), ("GCLK", gated)])
    return gated


def memory_clock(module, name, clock, gated, depth=0):
    """A memory clock behind its own gate and strong buffer, or straight from the clock. depth
    adds buffers between the strong buffer and the pin."""
    if not gated:
        return clock
    buffered = module.wire()
    module.cell(STRONG_BUFFER, name.replace(".u_cell", ".clkbuf"), [("A", clock_gate(module, name, clock)), ("Y", buffered)])
    return module.chain(buffered, depth)


def memory_data(module, prefix, clock, input_pins, output_pin, depth=0):
    """A register that drives each given input of a memory and one that captures one of its
    outputs, on the ungated clock behind depth buffers: the registers that the memory
    exchanges data with. The first write it."""
    pins = []
    clock = module.chain(clock, depth)
    for input_pin in input_pins:
        launched = module.wire()
        module.cell(FLOP, "%s.%s_reg$_DFF_P_" % (prefix, input_pin), [("CLK", clock), ("D", "din"), ("QN", launched)])
        pins.append((input_pin, launched))
    read = module.wire()
    module.cell(FLOP, prefix + ".capture$_DFF_P_", [("CLK", clock), ("D", read), ("QN", module.wire())])
    return pins + [(output_pin, read)]


def gated_lane(subtree_depth=0, memory_gates=True, memory_registers=True, late_capture_depth=0, **options):
    """The partition with a gated 8-bit register behind one leaf buffer and a memory whose two
    clock pins have a gate each. subtree_depth adds buffers below the register's gate, and
    late_capture_depth in the clock of rxd capture flop 19 alone."""
    module = lane_module(**options)
    for index, (master, name, pins) in enumerate(module.cells):
        if name == "u_lane_capture.capture_word[19]$_DFF_P_":
            pins = [(pin, module.chain(net, late_capture_depth) if pin == "CLK" else net) for pin, net in pins]
            module.cells[index] = (master, name, pins)
    leaf = module.wire()
    module.cell(LEAF_BUFFER, "clkbuf_word", [("A", clock_gate(module, "u_payload.gen_word[0].u_gate.u_cell", "rx_clk")), ("Y", leaf)])
    leaf = module.chain(leaf, subtree_depth)
    for bit in range(8):
        module.cell(FLOP, "u_payload.word[%d]$_DFF_P_" % bit, [("CLK", leaf), ("D", "din"), ("QN", module.wire())])
    data = memory_data(module, "u_fec_buffer", "rx_clk", ["wen_in", "ren_in"], "rdata_out[0]") if memory_registers else []
    module.cell("fakeregfile_128x64", "u_fec_buffer.u_sram.u_macro",
                [("wclk", memory_clock(module, "u_fec_buffer.u_sram.u_wr_gate.u_cell", "rx_clk", memory_gates)),
                 ("rclk", memory_clock(module, "u_fec_buffer.u_sram.u_rd_gate.u_cell", "rx_clk", memory_gates))] + data)
    return module


def gated_top(pin_driver=STRONG_BUFFER, late_bank_depth=0, port_clock_depth=0):
    """The top with eight gated trace banks, four gated histogram files, a buffer in front of
    every partition clock pin and port registers on core_clk and ring_clk. late_bank_depth adds
    buffers in the clock of pair 3's second bank, port_clock_depth in that of the trig_in register."""
    module = top_module()
    for index in range(len(module.cells)):
        master, name, pins = module.cells[index]
        if master != "mpa_lane":
            continue
        driven = []
        for pin, net in pins:
            if pin in PARTITION_CLOCKS:
                buffered = module.wire()
                module.cell(pin_driver, "clkbuf_%s_%s" % (name, pin), [("A", net), ("Y", buffered)])
                net = buffered
            driven.append((pin, net))
        module.cells[index] = (master, name, driven)
    for bank in range(8):
        prefix = "u_trace_write.u_pair%d.u_bank%d" % (bank // 2, bank % 2)
        module.cell("fakeram_256x128", prefix + ".u_macro",
                    [("clk", memory_clock(module, prefix + ".u_gate.u_cell", "core_clk", True, late_bank_depth if bank == 7 else 0))]
                    + memory_data(module, prefix, "core_clk", ["we_in"], "rd_out[0]", WRITER_DEPTH))
    for lane in range(4):
        prefix = "u_histogram[%d].u_sram" % lane
        module.cell("fakeregfile_128x64", prefix + ".u_macro",
                    [("wclk", memory_clock(module, prefix + ".u_wr_gate.u_cell", "core_clk", True)),
                     ("rclk", memory_clock(module, prefix + ".u_rd_gate.u_cell", "core_clk", True))]
                    + memory_data(module, prefix, "core_clk", ["wen_in", "ren_in"], "rdata_out[0]", WRITER_DEPTH))

    # Port registers
    for name in ("trig_in", "ring_in", "core_rst_n"):
        module.port("input", name)
    for name in ("trig_out", "ring_out"):
        module.port("output", name)
    module.cell(FLOP, "u_trigger.trig_in_reg$_DFF_P_", [("CLK", module.chain("core_clk", port_clock_depth)), ("D", "trig_in"),
                                                       ("QN", module.wire())])
    module.cell(FLOP, "u_trigger.trig_out_reg$_DFF_P_", [("CLK", "core_clk"), ("D", "din"), ("QN", "trig_out")])
    module.cell(FLOP, "u_ring.in_reg$_DFF_P_", [("CLK", "ring_clk"), ("D", "ring_in"), ("QN", module.wire())])
    module.cell(FLOP, "u_ring.out_reg$_DFF_P_", [("CLK", "ring_clk"), ("D", "din"), ("QN", "ring_out")])
    module.cell(FLOP, "u_reset.sync$_DFF_P_", [("CLK", "core_clk"), ("D", "core_rst_n"), ("QN", module.wire())])
    return module


def write_gated_design(folder, clock_pin=2.0, pin_driver=STRONG_BUFFER, late_bank_depth=0, port_clock_depth=0, **lane_options):
    """Both levels with their parasitics joined, and the partition's view; gives the arguments."""
    folder = pathlib.Path(folder)
    crossings = folder / "crossings.sdc"
    crossings.write_text(CROSSINGS_SDC)
    (folder / "lane.sdc").write_text(LANE_SDC.format(crossings=crossings))
    (folder / "top.sdc").write_text(TOP_SDC + PORT_SDC)
    for corner in ("slow", "fast"):
        (folder / ("mpa_lane_%s.lib" % corner)).write_text(LANE_VIEW.format(corner=corner, clock_pin=clock_pin))
    lane = gated_lane(**lane_options)
    top = gated_top(pin_driver, late_bank_depth, port_clock_depth)
    (folder / "lane.v").write_text(lane.verilog())
    (folder / "top.v").write_text(top.verilog())
    directions = {GATE: {"GCLK": "O"},
                  "mpa_lane": {name if not width else "%s[%d]" % (name, bit): "I" if direction == "input" else "O"
                               for direction, name, width in lane.ports for bit in (range(width) if width else [0])}}
    (folder / "lane.spef").write_text(lane.spef(directions))
    (folder / "top.spef").write_text(top.spef(directions))
    return ["--lane-netlist", str(folder / "lane.v"), "--top-netlist", str(folder / "top.v"),
            "--lane-sdc", str(folder / "lane.sdc"), "--lane-crossings", str(crossings), "--top-sdc", str(folder / "top.sdc"),
            "--lane-spef", str(folder / "lane.spef"), "--top-spef", str(folder / "top.spef"),
            "--flat-spef", join_parasitics(folder), "--lane-view", str(folder / "mpa_lane_slow.lib"),
            "--lane-fast-view", str(folder / "mpa_lane_fast.lib")]


# RECORDS OF A PASSING DESIGN
# The lane's FEC buffer lands 21 ps after the registers that write it, which is a note only.
def lane_records(subtree=52.0, gate_section=True, memory_section=True, port_section=True, capture_spread=9.5,
                 capture_flops=20, capture_section=True):
    """capture_spread puts the last of capture_flops rxd capture flops that much after the first."""
    records = ["RECORD annotation 0 0 4 0"]
    gates = [
        "RECORD gate lane rx_clk u_fec_buffer.u_sram.u_wr_gate.u_cell ICGx2_ASAP7_75t_L 180.00 231.00 "
        "u_fec_buffer.u_sram.u_macro/wclk 0 1 0 1 0",
        "RECORD gate lane rx_clk u_fec_buffer.u_sram.u_rd_gate.u_cell ICGx2_ASAP7_75t_L 180.00 230.50 "
        "u_fec_buffer.u_sram.u_macro/rclk 0 1 0 1 0",
        "RECORD gate lane rx_clk u_elastic_fifo.u_entry_gate.u_cell ICGx1_ASAP7_75t_L 181.00 %.2f "
        "u_elastic_fifo.entry[0][3]$_DFF_P_/CLK 32 0 0 1 0" % (181.0 + subtree),
    ]
    if gate_section:
        records += gates + ["RECORD gates 3"]
    if memory_section:
        records += [
            "RECORD memory lane rx_clk u_fec_buffer.u_sram.u_macro/wclk u_fec_buffer.u_sram.u_wr_gate.u_cell 231.00 "
            "68 210.00 205.00 214.00 98 226.00 219.00 236.00",
            "RECORD memory lane rx_clk u_fec_buffer.u_sram.u_macro/rclk u_fec_buffer.u_sram.u_rd_gate.u_cell 230.50 "
            "10 226.00 222.00 229.00 98 226.00 219.00 236.00",
            "RECORD memories 2",
        ]
    records += [
        "RECORD groups lane",
        "RECORD unclocked_count 0",
        "RECORD clock lane core_clk 118 0 150.00 u_out$_DFF_P_/CLK 130.00 u_in$_DFF_P_/CLK",
        "RECORD clock lane ring_clk 261 0 190.00 u_ring_a$_DFF_P_/CLK 160.00 u_ring_b$_DFF_P_/CLK",
        "RECORD clock lane rx_clk 4283 544 240.00 u_elastic_fifo.entry[0][3]$_DFF_P_/CLK 190.00 u_capture$_DFF_P_/CLK",
    ]
    if port_section:
        records += ["RECORD port lane rx_clk u_lane_capture.capture_word[%d]$_DFF_P_/CLK %.2f 180.00" % (bit, 190.0 + bit)
                    for bit in range(3)]
        records += ["RECORD port lane core_clk u_out$_DFF_P_/CLK 150.00 140.00", "RECORD ports 4"]
    if capture_section:
        step = capture_spread / (capture_flops - 1)
        records += ["RECORD capture rx_clk u_lane_capture.capture_word[%d]$_DFF_P_/CLK %.2f %.2f"
                    % (bit, 190.0 + bit * step, 180.0 + bit * step) for bit in range(capture_flops)]
        records += ["RECORD captures %d" % capture_flops]
    return records + ["RECORD end"]


def flat_records(top_gates=16, offsets=None, writers=40):
    """offsets gives a top memory's clock arrival against its writers' mean, by index."""
    offsets = offsets or {}
    records = ["RECORD annotation 0 0 9 0"]
    gates = []
    memories = []
    for index in range(top_gates):
        gate = "u_memory%d.u_gate.u_cell" % index
        pin = "u_memory%d.u_macro/clk" % index
        arrival = 349.0 + offsets.get(index, 3.0)
        figures = "%d 349.00 340.00 358.00" % writers if writers else "0 - - -"
        gates.append("RECORD gate top core_clk %s ICGx2_ASAP7_75t_L 300.00 %.2f %s 0 1 0 1 0" % (gate, arrival, pin))
        memories.append("RECORD memory top core_clk %s %s %.2f %s 266 349.00 340.00 358.00" % (pin, gate, arrival, figures))
    for lane in LANES:
        for port in ("wr", "rd"):
            gate = "%s/u_fec_buffer.u_sram.u_%s_gate.u_cell" % (lane, port)
            pin = "%s/u_fec_buffer.u_sram.u_macro/%sclk" % (lane, port[0])
            gates.append("RECORD gate %s rx_clk%s %s ICGx2_ASAP7_75t_L 200.00 251.00 %s 0 1 0 1 0" % (lane, lane[-1], gate, pin))
            memories.append("RECORD memory %s rx_clk%s %s %s 251.00 64 246.00 240.00 255.00 98 246.00 240.00 255.00"
                            % (lane, lane[-1], pin, gate))
    records += gates + ["RECORD gates %d" % len(gates)] + memories + ["RECORD memories %d" % len(memories)]
    records += ["RECORD groups top " + " ".join(LANES), "RECORD unclocked_count 0",
                "RECORD clock top core_clk 9000 1200 380.00 u_trace$_DFF_P_/CLK 330.00 u_deskew$_DFF_P_/CLK"]
    for lane in LANES:
        records += ["RECORD clock %s core_clk 118 0 390.00 %s/u_out$_DFF_P_/CLK 360.00 %s/u_in$_DFF_P_/CLK" % (lane, lane, lane),
                    "RECORD clock %s rx_clk%s 4283 544 260.00 %s/u_entry$_DFF_P_/CLK 210.00 %s/u_capture$_DFF_P_/CLK"
                    % (lane, lane[-1], lane, lane)]
    return records + ["RECORD end"]


# Port registers of the top: the first two of core_clk move apart by port_offset, so the mean
# stays and each lies port_offset from it.
CORE_PORT_REGISTERS = ["u_trigger.trig_in_reg", "u_trigger.trig_out_reg"] + [
    "u_scan_chain%d_%s" % (chain, end) for chain in (16, 17, 18) for end in ("first", "last")]
RING_PORT_REGISTERS = ["u_ring.in_valid", "u_ring.out_valid", "u_scan_chain19_first", "u_scan_chain19_last"]


def top_records(slow_pin=None, slew=61.0, pin_section=True, port_section=True, port_offset=0.0, port_clocks=PORT_CLOCKS):
    records = []
    for lane in LANES:
        for clock in PARTITION_CLOCKS:
            pin = "%s/%s" % (lane, clock)
            records.append("RECORD pin %s %.2f 3.10" % (pin, slew if pin == slow_pin else 42.0))
    if pin_section:
        records.append("RECORD pins %d" % len(records))
    ports = []
    if "core_clk" in port_clocks:
        for index, name in enumerate(CORE_PORT_REGISTERS):
            shift = port_offset if index == 0 else -port_offset if index == 1 else 0.0
            ports.append("RECORD port top core_clk %s$_DFF_P_/CLK %.2f %.2f" % (name, 330.0 + shift, 310.0 + shift))
    if "ring_clk" in port_clocks:
        ports += ["RECORD port top ring_clk %s$_DFF_P_/CLK 150.00 140.00" % name for name in RING_PORT_REGISTERS]
    if port_section:
        records += ports + ["RECORD ports %d" % len(ports)]
    return records + ["RECORD end"]


class ClockReport(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def check(self, *extra, **design):
        arguments = write_design(self.folder.name, **design)
        arguments += ["--top-sdc", self.folder.name + "/top.sdc", "--out", self.folder.name + "/out"]
        return run_check("clock_report.py", arguments + list(extra))

    def check_gated(self, *extra, **design):
        arguments = write_gated_design(self.folder.name, **design)
        return run_check("clock_report.py", arguments + ["--out", self.folder.name + "/out"] + list(extra))

    def check_records(self, lane=None, flat=None, top=None, *extra, lane_fast=None, flat_fast=None, top_fast=None):
        """Runs the report with a stand-in for sta that prints the given records, with none of the EDA tools.
        The fast corner's records are those of a passing design unless given."""
        arguments = write_gated_design(self.folder.name)
        path = os.path.join(self.folder.name, "fake_sta")
        records = {"lane": lane or lane_records(), "flat": flat or flat_records(), "top": top or top_records(),
                   "lane_fast": lane_fast or lane_records(), "flat_fast": flat_fast or flat_records(),
                   "top_fast": top_fast or top_records()}
        with open(path, "w") as script:
            script.write(FAKE_TOOL.format(**{name: "\n".join(lines) for name, lines in records.items()}))
        os.chmod(path, 0o755)
        return run_check("clock_report.py", arguments + ["--out", self.folder.name + "/out", "--tool", path] + list(extra))

    # SESSIONS ON A SYNTHETIC DESIGN
    def test_gated_design_passes(self):
        result = self.check_gated()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS  flat slow core_clk skew across the hierarchy", result.stdout)
        self.assertRegex(result.stdout, r"PASS  lane slow rx_clk insertion \d+\.\d ps at \S+ over \d+ flops, 8 behind gates")
        self.assertRegex(result.stdout, r"PASS  lane slow rx_clk gate u_payload\.gen_word\[0\]\.u_gate\.u_cell subtree \d+\.\d ps "
                                        r"to u_payload\.word\[\d\]\$_DFF_P_/CLK over 8 flops, 0 memory pins and 0 other loads "
                                        r"through 1 buffer \(limit 75\)")
        self.assertIn("PASS  lane slow memory clock gates: 2 of 3 gates (at least 2)", result.stdout)
        self.assertIn("PASS  flat slow memory clock gates: 16 of 16 gates (at least 16)", result.stdout)
        self.assertIn("PASS  flat slow u_lane3 memory clock gates: 2 of 3 gates (at least 2)", result.stdout)
        self.assertRegex(result.stdout, r"PASS  flat slow u_lane2 gate subtrees: worst \d+\.\d ps")
        self.assertRegex(result.stdout, r"lane slow rx_clk memory clock pin u_fec_buffer\.u_sram\.u_macro/wclk at "
                                        r"\d+\.\d ps, [+-]\d+\.\d ps from the mean of the registers that write its memory "
                                        r"\(1 register, [^)]*\) \(no limit in the partition\)")
        for corner in ("slow", "fast"):
            self.assertRegex(result.stdout, r"PASS  flat %s core_clk memory clock pin u_trace_write\.u_pair3\.u_bank1\.u_macro/clk "
                                            r"at \d+\.\d ps, -?\d+\.\d ps from the mean of the registers that write its memory "
                                            r"\(1 register, [^)]*\) \(limit -20 to \+5\)" % corner)
            self.assertRegex(result.stdout, r"PASS  flat %s core_clk memory clock pin u_histogram\[0\]\.u_sram\.u_macro/rclk" % corner)
            # The reset input is bounded by set_max_delay alone, so its flop is no port register.
            self.assertRegex(result.stdout, r"      top %s core_clk port registers: 2, mean \d+\.\d ps late and \d+\.\d ps early, "
                                            r"worst u_trigger\.trig_\w+_reg\$_DFF_P_/CLK [+-]\d+\.\d ps from the \w+ mean "
                                            r"\(limit 30 at the tree stage alone\)" % corner)
            self.assertRegex(result.stdout, r"      top %s ring_clk port registers: 2," % corner)
        self.assertNotIn("u_reset.sync", result.stdout)
        self.assertIn("PASS  top slow partition clock pins: 12 found, 12 expected", result.stdout)
        self.assertNotIn("top fast partition clock pins", result.stdout)
        for corner in ("slow", "fast"):
            self.assertRegex(result.stdout, r"PASS  lane %s rx_clk capture flop spread \d+\.\d ps over 20 flops \(20 expected\), "
                                            r"u_lane_capture\.capture_word\[\d+\]\$_DFF_P_/CLK at " % corner)
        self.assertRegex(result.stdout, r"PASS  top slow u_lane1/ring_clk transition \d+\.\d ps on \d+\.\d fF of wire \(limit 60\)")

    def test_late_branch_fails_insertion_and_skew(self):
        result = self.check_gated(clock_depth=25)
        self.assertNotEqual(result.returncode, 0)
        self.assertRegex(result.stdout, r"FAIL  lane slow rx_clk insertion \d+\.\d ps at pipe_second")
        self.assertRegex(result.stdout, r"FAIL  lane slow rx_clk skew \d+\.\d ps")
        self.assertRegex(result.stdout, r"FAIL  flat slow u_lane1 rx_clk1 skew \d+\.\d ps")
        self.assertIn("PASS  lane slow core_clk insertion", result.stdout)

    def test_deep_gate_subtree_fails(self):
        result = self.check_gated(subtree_depth=6)
        self.assertNotEqual(result.returncode, 0)
        self.assertRegex(result.stdout, r"FAIL  lane slow rx_clk gate u_payload\.gen_word\[0\]\.u_gate\.u_cell subtree \d+\.\d ps")
        self.assertRegex(result.stdout, r"FAIL  flat slow u_lane0 gate subtrees: worst \d+\.\d ps, u_lane0/u_payload")
        self.assertRegex(result.stdout, r"PASS  lane slow rx_clk gate u_fec_buffer\.u_sram\.u_wr_gate\.u_cell subtree")

    def test_heavy_partition_clock_pin_fails(self):
        result = self.check_gated(clock_pin=120.0, pin_driver="BUFx2_ASAP7_75t_L")
        self.assertNotEqual(result.returncode, 0)
        self.assertRegex(result.stdout, r"FAIL  top slow u_lane0/core_clk transition \d+\.\d ps")
        self.assertIn("PASS  lane slow memory clock gates", result.stdout)

    def test_ungated_memory_fails(self):
        result = self.check_gated(memory_gates=False)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  lane slow memory clock gates: 0 of 1 gates (at least 2)", result.stdout)
        self.assertIn("FAIL  lane slow every memory clock pin is behind a gate: 2 of 2 without", result.stdout)

    def test_memory_without_registers_fails(self):
        result = self.check_gated(memory_registers=False)
        self.assertNotEqual(result.returncode, 0)
        for corner in ("slow", "fast"):
            self.assertIn("FAIL  lane %s memory clock pin u_fec_buffer.u_sram.u_macro/wclk: no register writes its memory" % corner,
                          result.stdout)
            self.assertIn("FAIL  flat %s u_lane2 memory clock pin u_lane2/u_fec_buffer.u_sram.u_macro/rclk: no register writes "
                          "its memory" % corner, result.stdout)

    def test_late_trace_bank_fails(self):
        result = self.check_gated(late_bank_depth=4)
        self.assertNotEqual(result.returncode, 0)
        for corner in ("slow", "fast"):
            self.assertRegex(result.stdout, r"FAIL  flat %s core_clk memory clock pin u_trace_write\.u_pair3\.u_bank1\.u_macro/clk "
                                            r"at \d+\.\d ps, \+\d+\.\d ps from the mean of the registers that write its memory" % corner)
            self.assertRegex(result.stdout, r"PASS  flat %s core_clk memory clock pin u_trace_write\.u_pair3\.u_bank0" % corner)

    def test_late_port_register_fails_at_the_tree_stage(self):
        result = self.check_gated("--stage", "4_cts", port_clock_depth=4)
        self.assertNotEqual(result.returncode, 0)
        self.assertRegex(result.stdout, r"FAIL  top slow core_clk port registers: 2, mean \d+\.\d ps late and \d+\.\d ps early, "
                                        r"worst u_trigger\.trig_\w+_reg\$_DFF_P_/CLK [+-]\d+\.\d ps from the late mean "
                                        r"\(limit 30 at the tree stage\)")
        self.assertRegex(result.stdout, r"PASS  top slow ring_clk port registers: 2,")

    def test_late_capture_flop_fails(self):
        result = self.check_gated(late_capture_depth=4)
        self.assertNotEqual(result.returncode, 0)
        for corner in ("slow", "fast"):
            self.assertRegex(result.stdout, r"FAIL  lane %s rx_clk capture flop spread \d+\.\d ps over 20 flops \(20 expected\), "
                                            r"\S+ at \d+\.\d to u_lane_capture\.capture_word\[19\]\$_DFF_P_/CLK at" % corner)

    def test_19_capture_flops_fail(self):
        result = self.check_gated(rxd_bits=19)
        self.assertNotEqual(result.returncode, 0)
        self.assertRegex(result.stdout, r"FAIL  lane slow rx_clk capture flop spread \d+\.\d ps over 19 flops \(20 expected\)")

    def test_top_without_tree_fails(self):
        result = self.check("--top-clocks", "ideal")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  clock report can't run: the top has no clock tree", result.stdout)

    def test_missing_view_fails(self):
        result = self.check_gated("--lane-view", self.folder.name + "/absent.lib")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  clock report can't run: no ", result.stdout)

    def test_lane_alone_runs_without_the_top(self):
        result = self.check("--levels", "lane", "--top-netlist", self.folder.name + "/absent.v")
        self.assertIn("      flat level not read", result.stdout)
        self.assertIn("FAIL  lane slow memory clock gates: 0 of 0 gates (at least 2)", result.stdout)
        self.assertNotIn("can't run", result.stdout)

    # RECORDS WITHOUT THE TOOLS
    def test_records_pass(self):
        result = self.check_records()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS  top slow u_lane2/core_clk transition 42.0 ps on 3.1 fF of wire (limit 60)", result.stdout)
        self.assertIn("PASS  lane slow rx_clk gate u_elastic_fifo.u_entry_gate.u_cell subtree 52.0 ps", result.stdout)
        self.assertIn("PASS  lane slow rx_clk insertion 240.0 ps at u_elastic_fifo.entry[0][3]$_DFF_P_/CLK over 4283 "
                      "flops, 544 behind gates (limit 350)", result.stdout)
        self.assertIn("      lane slow rx_clk memory clock pin u_fec_buffer.u_sram.u_macro/wclk at 231.0 ps, +21.0 ps from the "
                      "mean of the registers that write its memory (68 registers, +17.0 to +26.0) (no limit in the partition)",
                      result.stdout)
        self.assertIn("      lane fast rx_clk memory clock pin u_fec_buffer.u_sram.u_macro/rclk +4.5 ps from the mean of the "
                      "registers that its memory exchanges data with (98 registers, -5.5 to +11.5) (no limit)", result.stdout)
        self.assertIn("PASS  flat fast core_clk memory clock pin u_memory7.u_macro/clk at 352.0 ps, +3.0 ps from the mean of "
                      "the registers that write its memory (40 registers, -6.0 to +12.0) (limit -20 to +5)", result.stdout)
        self.assertIn("      flat slow u_lane1 rx_clk1 memory clock pin u_lane1/u_fec_buffer.u_sram.u_macro/rclk at 251.0 ps, "
                      "+5.0 ps from the mean of the registers that write its memory", result.stdout)
        self.assertIn("      top fast core_clk port registers: 8, mean 330.0 ps late and 310.0 ps early, worst "
                      "u_trigger.trig_in_reg$_DFF_P_/CLK +0.0 ps from the late mean (limit 30 at the tree stage alone)", result.stdout)
        self.assertIn("      lane slow rx_clk port registers: 3, mean 191.0 ps late and 180.0 ps early, worst "
                      "u_lane_capture.capture_word[0]$_DFF_P_/CLK -1.0 ps from the late mean (no limit)", result.stdout)

    def test_partition_pin_at_limit_passes(self):
        result = self.check_records(top=top_records("u_lane2/core_clk", 60.0))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS  top slow u_lane2/core_clk transition 60.0 ps", result.stdout)

    def test_partition_pin_at_61_ps_fails(self):
        result = self.check_records(top=top_records("u_lane2/core_clk", 61.0))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  top slow u_lane2/core_clk transition 61.0 ps on 3.1 fF of wire (limit 60)", result.stdout)
        self.assertIn("PASS  top slow u_lane2/rx_clk transition 42.0 ps", result.stdout)

    def test_gate_subtree_at_limit_passes(self):
        result = self.check_records(lane=lane_records(subtree=75.0))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_gate_subtree_at_76_ps_fails(self):
        result = self.check_records(lane=lane_records(subtree=76.0))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  lane slow rx_clk gate u_elastic_fifo.u_entry_gate.u_cell subtree 76.0 ps to "
                      "u_elastic_fifo.entry[0][3]$_DFF_P_/CLK over 32 flops, 0 memory pins and 0 other loads through "
                      "1 buffer (limit 75)", result.stdout)

    def test_missing_gate_section_fails(self):
        result = self.check_records(lane=lane_records(gate_section=False))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  lane slow: no clock gate section", result.stdout)

    def test_missing_memory_section_fails(self):
        result = self.check_records(lane=lane_records(memory_section=False))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  lane slow: no memory clock pin section", result.stdout)

    def test_missing_pin_section_fails(self):
        result = self.check_records(top=top_records(pin_section=False))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  top slow: no partition clock pin section", result.stdout)

    def test_missing_partition_pin_fails(self):
        records = [line if not line.startswith("RECORD pins") else "RECORD pins 11" for line in top_records()
                   if "u_lane3/ring_clk" not in line]
        result = self.check_records(top=records)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  top slow partition clock pins: 11 found, 12 expected (u_lane3/ring_clk missing)", result.stdout)

    def test_top_short_of_memory_gates_fails(self):
        result = self.check_records(flat=flat_records(top_gates=15))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  flat slow memory clock gates: 15 of 15 gates (at least 16)", result.stdout)

    def test_unclocked_gate_fails(self):
        records = [line.replace("ICGx1_ASAP7_75t_L 181.00", "ICGx1_ASAP7_75t_L -") for line in lane_records()]
        result = self.check_records(lane=records)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  lane slow gate u_elastic_fifo.u_entry_gate.u_cell: no clock arrives at its input", result.stdout)

    def test_unparsed_line_fails(self):
        records = lane_records()
        records.insert(1, "RECORD gate lane rx_clk u_extra.u_cell ICGx1_ASAP7_75t_L 181.00")
        result = self.check_records(lane=records)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  lane slow: unparsed report line: RECORD gate lane rx_clk u_extra.u_cell", result.stdout)

    # RXD CAPTURE FLOPS
    def test_capture_spread_at_limit_passes(self):
        result = self.check_records(lane=lane_records(capture_spread=30.0), lane_fast=lane_records(capture_spread=30.0))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS  lane fast rx_clk capture flop spread 30.0 ps over 20 flops (20 expected), "
                      "u_lane_capture.capture_word[0]$_DFF_P_/CLK at 190.0 to u_lane_capture.capture_word[19]$_DFF_P_/CLK "
                      "at 220.0 ps (limit 30)", result.stdout)

    def test_capture_spread_of_31_ps_at_ff_fails(self):
        result = self.check_records(lane_fast=lane_records(capture_spread=31.0))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  lane fast rx_clk capture flop spread 31.0 ps over 20 flops (20 expected), "
                      "u_lane_capture.capture_word[0]$_DFF_P_/CLK at 190.0 to u_lane_capture.capture_word[19]$_DFF_P_/CLK "
                      "at 221.0 ps (limit 30)", result.stdout)
        self.assertIn("PASS  lane slow rx_clk capture flop spread 9.5 ps over 20 flops", result.stdout)

    def test_19_capture_flops_fail_within_the_limit(self):
        result = self.check_records(lane=lane_records(capture_flops=19))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  lane slow rx_clk capture flop spread 9.5 ps over 19 flops (20 expected)", result.stdout)

    def test_21_capture_flops_fail(self):
        result = self.check_records(lane_fast=lane_records(capture_flops=21))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  lane fast rx_clk capture flop spread 9.5 ps over 21 flops (20 expected)", result.stdout)

    def test_capture_flop_without_clock_fails(self):
        records = [line.replace("rx_clk u_lane_capture.capture_word[7]$_DFF_P_/CLK 193.50 183.50",
                                "- u_lane_capture.capture_word[7]$_DFF_P_/CLK - -") for line in lane_records()]
        result = self.check_records(lane=records)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  lane slow rxd capture flop u_lane_capture.capture_word[7]$_DFF_P_/CLK: no clock arrives", result.stdout)
        self.assertIn("FAIL  lane slow rx_clk capture flop spread 9.5 ps over 19 flops (20 expected)", result.stdout)

    def test_rxd_path_to_a_port_fails(self):
        records = lane_records()
        records.insert(-2, "RECORD capture_other rxd_echo")
        result = self.check_records(lane=records)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  lane slow rxd path ends at rxd_echo, which is not a flop", result.stdout)
        self.assertIn("FAIL  lane slow rx_clk capture flop spread 9.5 ps over 20 flops", result.stdout)

    def test_missing_capture_section_fails(self):
        result = self.check_records(lane_fast=lane_records(capture_section=False))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  lane fast: no rxd capture flop section", result.stdout)

    def test_capture_section_short_of_its_count_fails(self):
        records = [line for line in lane_records() if "capture_word[3]$_DFF_P_/CLK 191" not in line]
        result = self.check_records(lane=records)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  lane slow: the capture section lists 19 flops of 20", result.stdout)

    # MEMORY CLOCK WINDOW
    def test_memory_clocks_at_window_edges_pass(self):
        edges = flat_records(offsets={0: 5.0, 1: -20.0})
        result = self.check_records(None, edges, None, flat_fast=edges)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS  flat fast core_clk memory clock pin u_memory0.u_macro/clk at 354.0 ps, +5.0 ps", result.stdout)
        self.assertIn("PASS  flat slow core_clk memory clock pin u_memory1.u_macro/clk at 329.0 ps, -20.0 ps", result.stdout)

    def test_memory_clock_30_ps_late_at_ff_fails(self):
        result = self.check_records(flat_fast=flat_records(offsets={15: 30.0}))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  flat fast core_clk memory clock pin u_memory15.u_macro/clk at 379.0 ps, +30.0 ps from the mean of "
                      "the registers that write its memory (40 registers, +21.0 to +39.0) (limit -20 to +5)", result.stdout)
        self.assertIn("PASS  flat slow core_clk memory clock pin u_memory15.u_macro/clk at 352.0 ps", result.stdout)

    def test_memory_clock_25_ps_early_fails(self):
        result = self.check_records(None, flat_records(offsets={3: -25.0}))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  flat slow core_clk memory clock pin u_memory3.u_macro/clk at 324.0 ps, -25.0 ps from the mean of "
                      "the registers that write its memory (40 registers, -34.0 to -16.0) (limit -20 to +5)", result.stdout)

    def test_memory_without_writer_fails(self):
        result = self.check_records(None, flat_records(writers=0))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  flat slow memory clock pin u_memory2.u_macro/clk: no register writes its memory", result.stdout)
        self.assertIn("PASS  flat fast core_clk memory clock pin u_memory2.u_macro/clk", result.stdout)

    def test_memory_line_without_writers_fails(self):
        records = [line.replace(" 40 349.00 340.00 358.00 266 ", " 266 ") if "u_memory4." in line else line for line in flat_records()]
        result = self.check_records(None, records)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  flat slow: unparsed report line: RECORD memory top core_clk u_memory4.u_macro/clk", result.stdout)

    # PORT REGISTERS
    def test_port_registers_at_tree_stage_pass(self):
        result = self.check_records(None, None, top_records(port_offset=30.0), "--stage", "4_cts")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS  top slow core_clk port registers: 8, mean 330.0 ps late and 310.0 ps early, worst "
                      "u_trigger.trig_in_reg$_DFF_P_/CLK +30.0 ps from the late mean (limit 30 at the tree stage)", result.stdout)
        self.assertIn("PASS  top fast ring_clk port registers: 4, mean 150.0 ps late and 140.0 ps early", result.stdout)
        self.assertIn("      lane fast rx_clk port registers: 3,", result.stdout)

    def test_port_register_40_ps_off_at_tree_stage_fails(self):
        result = self.check_records(None, None, None, "--stage", "4_cts", top_fast=top_records(port_offset=40.0))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  top fast core_clk port registers: 8, mean 330.0 ps late and 310.0 ps early, worst "
                      "u_trigger.trig_in_reg$_DFF_P_/CLK +40.0 ps from the late mean (limit 30 at the tree stage)", result.stdout)
        self.assertIn("PASS  top slow core_clk port registers: 8,", result.stdout)

    def test_port_register_40_ps_off_after_tree_stage_is_noted(self):
        result = self.check_records(None, None, top_records(port_offset=40.0))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("      top slow core_clk port registers: 8, mean 330.0 ps late and 310.0 ps early, worst "
                      "u_trigger.trig_in_reg$_DFF_P_/CLK +40.0 ps from the late mean (limit 30 at the tree stage alone)", result.stdout)

    def test_missing_port_group_fails(self):
        result = self.check_records(None, None, top_records(port_clocks=("core_clk",)))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  top slow ring_clk port registers: none found", result.stdout)

    def test_missing_port_section_fails(self):
        result = self.check_records(None, None, None, top_fast=top_records(port_section=False))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  top fast: no port register section", result.stdout)

    def test_unparsed_port_line_fails(self):
        records = top_records()
        records.insert(-2, "RECORD port top core_clk u_extra$_DFF_P_/CLK 330.00")
        result = self.check_records(None, None, records)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  top slow: unparsed report line: RECORD port top core_clk u_extra$_DFF_P_/CLK 330.00", result.stdout)

    def test_port_register_without_clock_fails(self):
        records = [line for line in lane_records() if line != "RECORD ports 4"]
        index = records.index("RECORD capture rx_clk u_lane_capture.capture_word[0]$_DFF_P_/CLK 190.00 180.00")
        records[index:index] = ["RECORD port lane - u_extra$_DFF_P_/CLK - -", "RECORD ports 5"]
        result = self.check_records(lane_fast=records)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  lane fast port register u_extra$_DFF_P_/CLK: no single clock arrives", result.stdout)

    # CORNERS
    def test_slow_corner_alone_fails(self):
        result = self.check_records(None, None, None, "--corners", "slow")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  the clock report reads the slow and fast corners", result.stdout)

    def test_missing_fast_session_fails(self):
        result = self.check_records(flat_fast=[""])
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  flat fast: the session ended before its last record", result.stdout)

    def test_session_cut_short_fails(self):
        result = self.check_records(top=top_records()[:-1])
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  top slow: the session ended before its last record", result.stdout)


if __name__ == "__main__":
    unittest.main()
