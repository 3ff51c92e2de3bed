import os
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
FLOP = "DFFHQNx1_ASAP7_75t_L"

NETLIST = """\
module mpa_lane (clk, din, dout);
  input clk, din;
  output dout;
  wire middle;
  {flop} first (.CLK(clk), .D(din), .QN(middle));
  {cell} second (.CLK(clk), .D(middle), .QN(dout));
endmodule
"""

SDC = """\
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 100 -clock [get_clocks clk] [get_ports {input}]
{output}
"""
OUTPUT_DELAY = "set_output_delay 100 -clock [get_clocks clk] [get_ports dout]"

SPEF_HEADER = """\
*SPEF "IEEE 1481-1998"
*DESIGN "mpa_lane"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*PORTS
clk I
din I
dout O
"""
# Each net with its driver first, then its loads
NETS = {
    "clk": ["*P clk I", "*I first:CLK I", "*I second:CLK I"],
    "din": ["*P din I", "*I first:D I"],
    "middle": ["*I first:QN O", "*I {load}:D I"],
    "dout": ["*I second:QN O", "*P dout O"],
}

LIBERTY = """\
library (mpa_lane_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  cell (mpa_lane) {
    pin (clk) { direction : input; capacitance : 1.0; }
    pin (din) { direction : input; capacitance : 1.0; }
    pin (dout) { direction : output; }
  }
}
"""

# The second flop sits behind a clock gate, and the shift constraints hold its SE at 1.
GATED_NETLIST = """\
module mpa_lane (clk, scan_en, din, dout);
  input clk, scan_en, din;
  output dout;
  wire middle, enable, gated, late, joined;
  {flop} first (.CLK(clk), .D(din), .QN(middle));
  {flop} hold (.CLK(clk), .D(middle), .QN(enable));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  {flop} second (.CLK(gated), .D(middle), .QN(late));
  AND2x2_ASAP7_75t_L join (.A(late), .B(middle), .Y(joined));
  {flop} third (.CLK(clk), .D(joined), .QN(dout));
endmodule
""".replace("{flop}", FLOP)

SHIFT_SDC = """\
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay 100 -clock [get_clocks clk] [get_ports din]
set_output_delay 100 -clock [get_clocks clk] [get_ports dout]
"""

GATED_HEADER = SPEF_HEADER.replace("clk I\n", "clk I\nscan_en I\n")
GATED_NETS = {
    "clk": ["*P clk I", "*I first:CLK I", "*I hold:CLK I", "*I gate:CLK I", "*I third:CLK I"],
    "scan_en": ["*P scan_en I", "*I gate:SE I"],
    "din": ["*P din I", "*I first:D I"],
    "middle": ["*I first:QN O", "*I hold:D I", "*I second:D I", "*I join:B I"],
    "enable": ["*I hold:QN O", "*I gate:ENA I"],
    "gated": ["*I gate:GCLK O", "*I second:CLK I"],
    "late": ["*I second:QN O", "*I join:A I"],
    "joined": ["*I join:Y O", "*I third:D I"],
    "dout": ["*I third:QN O", "*P dout O"],
}

# Stands in for sta and ends before the session's last record.
FAKE_TOOL = """#!/bin/sh
echo "RECORD libraries 16"
echo "RECORD design 2 3 1"
"""


def spef(load, header=SPEF_HEADER, nets=NETS):
    lines = [header]
    for net, connections in nets.items():
        lines.append("*D_NET %s 1.0\n*CONN" % net)
        lines += [connection.format(load=load) for connection in connections]
        lines.append("*CAP\n1 %s 1.0\n*END\n" % (connections[0].split()[1]))
    return "\n".join(lines)


class ViewsCheck(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.views = pathlib.Path(self.folder.name) / "views"
        self.views.mkdir()

    def write_views(self, cell=FLOP, input_port="din", output=OUTPUT_DELAY, load="second"):
        (self.views / "mpa_lane.v").write_text(NETLIST.format(flop=FLOP, cell=cell))
        (self.views / "mpa_lane.gds").write_bytes(b"")
        (self.views / "mpa_lane.lef").write_text("")
        (self.views / "mpa_lane_slow.lib").write_text(LIBERTY)
        (self.views / "mpa_lane_slow.spef").write_text(spef(load))
        sdc = SDC.replace("{input}", input_port).replace("{output}", output)
        (self.views / "mpa_lane_func.sdc").write_text(sdc)

    def write_gated_views(self):
        (self.views / "mpa_lane.v").write_text(GATED_NETLIST)
        (self.views / "mpa_lane.gds").write_bytes(b"")
        (self.views / "mpa_lane.lef").write_text("")
        (self.views / "mpa_lane_slow.lib").write_text(LIBERTY)
        (self.views / "mpa_lane_slow.spef").write_text(spef(None, GATED_HEADER, GATED_NETS))
        (self.views / "mpa_lane_shift.sdc").write_text(SHIFT_SDC)

    def check(self, *extra):
        arguments = ["--design", "mpa_lane", "--views", str(self.views), "--corners", "slow",
                     "--modes", "func", "--jobs", "1", "--out", self.folder.name + "/out"]
        return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_views.py")] + arguments + list(extra),
                              cwd=ROOT, capture_output=True, text=True)

    def test_clean_views_pass(self):
        self.write_views()
        result = self.check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS  mpa_lane func slow: 2 cells, 3 ports, 1 clocks, 0 lines of warnings", result.stdout)

    def test_constraint_on_a_missing_port_fails(self):
        self.write_views(input_port="din_late")
        result = self.check()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  mpa_lane func slow:", result.stdout)
        self.assertIn("port 'din_late' not found", result.stdout)

    def test_unconstrained_output_fails(self):
        self.write_views(output="")
        result = self.check()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unconstrained endpoint", result.stdout)

    def test_parasitics_of_a_missing_pin_fail(self):
        self.write_views(load="third")
        result = self.check()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  mpa_lane func slow:", result.stdout)
        self.assertIn("third", result.stdout)

    def test_cell_without_liberty_fails(self):
        self.write_views(cell="DFFHQNx9_ASAP7_75t_L")
        result = self.check()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("DFFHQNx9_ASAP7_75t_L not found", result.stdout)

    def test_missing_parasitics_fail(self):
        self.write_views()
        (self.views / "mpa_lane_slow.spef").unlink()
        result = self.check()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  mpa_lane views check can't run: no ", result.stdout)

    def test_missing_macro_view_fails(self):
        self.write_views()
        result = self.check("--macro", "mpa_lane=" + self.folder.name + "/absent")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("can't run: no ", result.stdout)

    def test_constraint_error_fails(self):
        self.write_views(output="set_output_delay 100 -clock [get_clocks clk] -no_such_option [get_ports dout]")
        result = self.check()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  mpa_lane func slow: sta ended with code", result.stdout)

    def test_gated_register_is_clocked_in_shift(self):
        self.write_gated_views()
        result = self.check("--modes", "shift")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS  mpa_lane shift slow: 6 cells, 4 ports, 1 clocks, 0 lines of warnings", result.stdout)

    def test_gate_that_passes_one_edge_is_found(self):
        # The kit's own Liberty keeps the gate's condition, so with SE at 1 only the falling
        # edge reaches the second flop. Its paths go untimed, yet check_setup finds no
        # unconstrained endpoint, since third/D also has a timed path from the first flop.
        sys.path.insert(0, str(ROOT / "scripts"))
        import timing_session
        self.write_gated_views()
        kit = [path for path in timing_session.liberty_files("slow", pathlib.Path(self.folder.name) / "liberty")
               if "_SEQ_" not in path]
        library = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
        kit += [str(path) for path in sorted(library.glob("asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib"))]
        variables = {"CHECK_LIBERTY": " ".join(kit), "CHECK_DESIGN": "mpa_lane",
                     "CHECK_NETLIST": str(self.views / "mpa_lane.v"), "CHECK_SPEF": str(self.views / "mpa_lane_slow.spef"),
                     "CHECK_SDC": str(self.views / "mpa_lane_shift.sdc"), "CHECK_OWN_LIBERTY": str(self.views / "mpa_lane_slow.lib")}
        result = subprocess.run(["sta", "-no_init", "-exit", str(ROOT / "scripts" / "check_views.tcl")], cwd=ROOT,
                                env=dict(os.environ, **variables), capture_output=True, text=True)
        check = result.stdout.split("RECORD check begin")[1].split("RECORD check end")[0]
        self.assertIn("Warning: clock pin second/CLK sees only the fall transition of its clock", check)
        self.assertIn("Warning: clock pin gate/GCLK sees only the fall transition of its clock", check)
        self.assertNotIn("unconstrained", check)
        self.assertEqual(len(check.strip().splitlines()), 2, check)

    def test_session_cut_short_fails(self):
        self.write_views()
        tool = pathlib.Path(self.folder.name) / "fake_sta"
        tool.write_text(FAKE_TOOL)
        os.chmod(tool, 0o755)
        result = self.check("--tool", str(tool))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  mpa_lane func slow: the session ended before its last record", result.stdout)


if __name__ == "__main__":
    unittest.main()
