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
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")

# The partition's timing view, as far as the top's clock pins need it
LANE_VIEW = """\
library (mpa_lane_slow) {{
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

# Stands in for sta and prints the records of the level that it is asked for.
FAKE_TOOL = """#!/bin/sh
case "$CHECK_DESIGN" in
lane) cat <<'RECORDS'
{lane}
RECORDS
;;
flat) cat <<'RECORDS'
{flat}
RECORDS
;;
top) cat <<'RECORDS'
{top}
RECORDS
;;
esac
"""


# SYNTHETIC GATED DESIGN
def clock_gate(module, name, clock):
    gated = module.wire()
    module.cell(GATE, name, [("CLK", clock), ("ENA", "din"), ("SE", "din"), ("GCLK", gated)])
    return gated


def memory_clock(module, name, clock, gated):
    """A memory clock behind its own gate and strong buffer, or straight from the clock."""
    if not gated:
        return clock
    buffered = module.wire()
    module.cell(STRONG_BUFFER, name.replace(".u_cell", ".clkbuf"), [("A", clock_gate(module, name, clock)), ("Y", buffered)])
    return buffered


def memory_data(module, prefix, clock, input_pin, output_pin):
    """A register that drives one input of a memory and one that captures one of its outputs,
    on the ungated clock: the registers that the memory exchanges data with."""
    launched = module.wire()
    module.cell(FLOP, prefix + ".launch$_DFF_P_", [("CLK", clock), ("D", "din"), ("QN", launched)])
    read = module.wire()
    module.cell(FLOP, prefix + ".capture$_DFF_P_", [("CLK", clock), ("D", read), ("QN", module.wire())])
    return [(input_pin, launched), (output_pin, read)]


def gated_lane(subtree_depth=0, memory_gates=True, memory_registers=True, **options):
    """The partition with a gated 8-bit register behind one leaf buffer and a memory whose two
    clock pins have a gate each. subtree_depth adds buffers below the register's gate."""
    module = lane_module(**options)
    leaf = module.wire()
    module.cell(LEAF_BUFFER, "clkbuf_word", [("A", clock_gate(module, "u_payload.gen_word[0].u_gate.u_cell", "rx_clk")), ("Y", leaf)])
    leaf = module.chain(leaf, subtree_depth)
    for bit in range(8):
        module.cell(FLOP, "u_payload.word[%d]$_DFF_P_" % bit, [("CLK", leaf), ("D", "din"), ("QN", module.wire())])
    data = memory_data(module, "u_fec_buffer", "rx_clk", "wen_in", "rdata_out[0]") if memory_registers else []
    module.cell("fakeregfile_128x64", "u_fec_buffer.u_sram.u_macro",
                [("wclk", memory_clock(module, "u_fec_buffer.u_sram.u_wr_gate.u_cell", "rx_clk", memory_gates)),
                 ("rclk", memory_clock(module, "u_fec_buffer.u_sram.u_rd_gate.u_cell", "rx_clk", memory_gates))] + data)
    return module


def gated_top(pin_driver=STRONG_BUFFER):
    """The top with eight gated trace banks, four gated histogram files and a buffer in front of
    every partition clock pin."""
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
                    [("clk", memory_clock(module, prefix + ".u_gate.u_cell", "core_clk", True))]
                    + memory_data(module, prefix, "core_clk", "we_in", "rd_out[0]"))
    for lane in range(4):
        prefix = "u_histogram[%d].u_sram" % lane
        module.cell("fakeregfile_128x64", prefix + ".u_macro",
                    [("wclk", memory_clock(module, prefix + ".u_wr_gate.u_cell", "core_clk", True)),
                     ("rclk", memory_clock(module, prefix + ".u_rd_gate.u_cell", "core_clk", True))]
                    + memory_data(module, prefix, "core_clk", "wen_in", "rdata_out[0]"))
    return module


def write_gated_design(folder, clock_pin=2.0, pin_driver=STRONG_BUFFER, **lane_options):
    """Both levels with their parasitics joined, and the partition's view; gives the arguments."""
    folder = pathlib.Path(folder)
    crossings = folder / "crossings.sdc"
    crossings.write_text(CROSSINGS_SDC)
    (folder / "lane.sdc").write_text(LANE_SDC.format(crossings=crossings))
    (folder / "top.sdc").write_text(TOP_SDC)
    (folder / "mpa_lane_slow.lib").write_text(LANE_VIEW.format(clock_pin=clock_pin))
    lane = gated_lane(**lane_options)
    top = gated_top(pin_driver)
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
            "--flat-spef", join_parasitics(folder), "--lane-view", str(folder / "mpa_lane_slow.lib")]


# RECORDS OF A PASSING DESIGN
def lane_records(subtree=52.0, gate_section=True, memory_section=True):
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
            "64 226.00 219.00 236.00",
            "RECORD memory lane rx_clk u_fec_buffer.u_sram.u_macro/rclk u_fec_buffer.u_sram.u_rd_gate.u_cell 230.50 "
            "64 226.00 219.00 236.00",
            "RECORD memories 2",
        ]
    records += [
        "RECORD groups lane",
        "RECORD unclocked_count 0",
        "RECORD clock lane core_clk 118 0 150.00 u_out$_DFF_P_/CLK 130.00 u_in$_DFF_P_/CLK",
        "RECORD clock lane ring_clk 261 0 190.00 u_ring_a$_DFF_P_/CLK 160.00 u_ring_b$_DFF_P_/CLK",
        "RECORD clock lane rx_clk 4283 544 240.00 u_elastic_fifo.entry[0][3]$_DFF_P_/CLK 190.00 u_capture$_DFF_P_/CLK",
        "RECORD end",
    ]
    return records


def flat_records(top_gates=16):
    records = ["RECORD annotation 0 0 9 0"]
    gates = []
    memories = []
    for index in range(top_gates):
        gate = "u_memory%d.u_gate.u_cell" % index
        pin = "u_memory%d.u_macro/clk" % index
        gates.append("RECORD gate top core_clk %s ICGx2_ASAP7_75t_L 300.00 352.00 %s 0 1 0 1 0" % (gate, pin))
        memories.append("RECORD memory top core_clk %s %s 352.00 40 349.00 340.00 358.00" % (pin, gate))
    for lane in LANES:
        for port in ("wr", "rd"):
            gate = "%s/u_fec_buffer.u_sram.u_%s_gate.u_cell" % (lane, port)
            pin = "%s/u_fec_buffer.u_sram.u_macro/%sclk" % (lane, port[0])
            gates.append("RECORD gate %s rx_clk%s %s ICGx2_ASAP7_75t_L 200.00 251.00 %s 0 1 0 1 0" % (lane, lane[-1], gate, pin))
            memories.append("RECORD memory %s rx_clk%s %s %s 251.00 64 246.00 240.00 255.00" % (lane, lane[-1], pin, gate))
    records += gates + ["RECORD gates %d" % len(gates)] + memories + ["RECORD memories %d" % len(memories)]
    records += ["RECORD groups top " + " ".join(LANES), "RECORD unclocked_count 0",
                "RECORD clock top core_clk 9000 1200 380.00 u_trace$_DFF_P_/CLK 330.00 u_deskew$_DFF_P_/CLK"]
    for lane in LANES:
        records += ["RECORD clock %s core_clk 118 0 390.00 %s/u_out$_DFF_P_/CLK 360.00 %s/u_in$_DFF_P_/CLK" % (lane, lane, lane),
                    "RECORD clock %s rx_clk%s 4283 544 260.00 %s/u_entry$_DFF_P_/CLK 210.00 %s/u_capture$_DFF_P_/CLK"
                    % (lane, lane[-1], lane, lane)]
    return records + ["RECORD end"]


def top_records(slow_pin=None, slew=61.0, pin_section=True):
    records = []
    for lane in LANES:
        for clock in PARTITION_CLOCKS:
            pin = "%s/%s" % (lane, clock)
            records.append("RECORD pin %s %.2f 3.10" % (pin, slew if pin == slow_pin else 42.0))
    if pin_section:
        records.append("RECORD pins %d" % len(records))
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

    def check_records(self, lane=None, flat=None, top=None, *extra):
        """Runs the report with a stand-in for sta that prints the given records, with none of the EDA tools."""
        arguments = write_gated_design(self.folder.name)
        path = os.path.join(self.folder.name, "fake_sta")
        with open(path, "w") as script:
            script.write(FAKE_TOOL.format(lane="\n".join(lane or lane_records()), flat="\n".join(flat or flat_records()),
                                          top="\n".join(top or top_records())))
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
                                        r"\d+\.\d ps, [+-]\d+\.\d ps from the mean of the \d+ registers that its memory exchanges data with")
        self.assertIn("PASS  top slow partition clock pins: 12 found, 12 expected", result.stdout)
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
        self.assertIn("FAIL  lane slow memory clock pin u_fec_buffer.u_sram.u_macro/wclk behind "
                      "u_fec_buffer.u_sram.u_wr_gate.u_cell: no register exchanges data with its memory", result.stdout)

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
        self.assertIn("lane slow rx_clk memory clock pin u_fec_buffer.u_sram.u_macro/rclk at 230.5 ps, +4.5 ps from "
                      "the mean of the 64 registers that its memory exchanges data with (-5.5 to +11.5) (no limit)", result.stdout)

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
        records = [line for line in top_records() if "u_lane3/ring_clk" not in line]
        records[-2] = "RECORD pins 11"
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

    def test_session_cut_short_fails(self):
        result = self.check_records(top=top_records()[:-1])
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  top slow: the session ended before its last record", result.stdout)


if __name__ == "__main__":
    unittest.main()
