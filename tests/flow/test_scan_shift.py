import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "scan_shift.py"

# Two chains: scan_in[0] through a buffer, f0, f1 (behind a clock gate), an inverter and f2;
# scan_in[1] through f3 and f4.
LANE = """module mpa_lane (rx_clk, scan_en, scan_in, scan_out, data_out);
 input rx_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output data_out;

 wire s0, n1, n2, n3, n4, n5, n6, gated;

 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]), .Y(s0));
 ICGx1_ASAP7_75t_L gate (.CLK(rx_clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated));
 SDFHx1_ASAP7_75t_L \\u_a.f0  (.CLK(rx_clk), .D(1'b0), .SE(scan_en), .SI(s0), .QN(n1));
 SDFHx1_ASAP7_75t_SL \\u_a.f1  (.CLK(gated), .D(n6), .SE(scan_en), .SI(n1), .QN(n2));
 INVx1_ASAP7_75t_R inv (.A(n2), .Y(n3));
 SDFHx1_ASAP7_75t_L \\u_a.f2  (.CLK(rx_clk), .D(n2), .SE(scan_en), .SI(n3), .QN(n4));
 SDFHx1_ASAP7_75t_L \\u_b.f3  (.CLK(rx_clk), .D(n4), .SE(scan_en), .SI(scan_in[1]), .QN(n5));
 SDFHx1_ASAP7_75t_L \\u_b.f4  (.CLK(rx_clk), .D(n5), .SE(scan_en), .SI(n5), .QN(n6));
 TAPCELL_ASAP7_75t_L tap ();
 assign scan_out[0] = n4;
 assign scan_out[1] = n6;
 assign data_out = n6;
endmodule
"""

# Lane chain j of u_lane0 and u_lane1 runs between top ports 2k+j; chain 4 is the top's own.
TOP = """module mpa_top (rx_clk0, rx_clk1, core_clk, scan_en, scan_in, scan_out);
 input rx_clk0;
 input rx_clk1;
 input core_clk;
 input scan_en;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire t1, t2, b0, l0, l1, l2, l3;

 mpa_lane u_lane0 (.rx_clk(rx_clk0), .scan_en(scan_en), .scan_in({scan_in[1], b0}), .scan_out({l1, l0}), .data_out());
 mpa_lane u_lane1 (.rx_clk(rx_clk1), .scan_en(scan_en), .scan_in(scan_in[3:2]), .scan_out({l3, l2}), .data_out());
 BUFx4_ASAP7_75t_L input2 (.A(scan_in[0]), .Y(b0));
 SDFHx1_ASAP7_75t_L \\u_top.f0  (.CLK(core_clk), .D(1'b1), .SE(scan_en), .SI(scan_in[4]), .QN(t1));
 SDFHx1_ASAP7_75t_L \\u_top.f1  (.CLK(core_clk), .D(t1), .SE(scan_en), .SI(t1), .QN(t2));
 assign scan_out[0] = l0;
 assign scan_out[1] = l1;
 assign scan_out[2] = l2;
 assign scan_out[3] = l3;
 assign scan_out[4] = t2;
endmodule
"""


class ScanShift(unittest.TestCase):
    def setUp(self):
        self.work = pathlib.Path(tempfile.mkdtemp(prefix="scan_shift_"))

    def tearDown(self):
        shutil.rmtree(self.work)

    def run_check(self, text, *more):
        netlist = self.work / "netlist.v"
        netlist.write_text(text)
        return subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--out", str(self.work / "out")] + list(more),
                              cwd=ROOT, capture_output=True, text=True)

    def assertFailsWith(self, result, message):
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("scan_shift: FAIL", result.stdout)
        self.assertIn(message, result.stdout)

    def test_lane_shifts(self):
        result = self.run_check(LANE)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("scan_shift: PASS 2 chains of mpa_lane, 2 to 3 flops, 5 of its own scan flops on them", result.stdout)
        self.assertRegex(result.stdout, r"\n0 +3 +no ")

    def test_swapped_scan_input(self):
        swapped = LANE.replace(".SI(n3)", ".SI(@)").replace(".SI(n5)", ".SI(n3)").replace(".SI(@)", ".SI(n5)")
        result = self.run_check(swapped)
        self.assertFailsWith(result, "chain 0 ends at scan_out[1] after 3 flops")

    def test_scan_enable_tied_low(self):
        # The chain is whole, so only the shift shows that f1 loads its functional input.
        tied = LANE.replace(".D(n6), .SE(scan_en)", ".D(n6), .SE(1'b0)")
        result = self.run_check(tied)
        self.assertFailsWith(result, "chain 0: ")

    def test_clock_gate_without_test_enable(self):
        # With SE tied low the gate stays closed in shift, so f1 holds its value.
        closed = LANE.replace(".ENA(1'b0), .SE(scan_en)", ".ENA(1'b0), .SE(1'b0)")
        self.assertNotEqual(closed, LANE)
        result = self.run_check(closed)
        self.assertFailsWith(result, "chain 0: ")
        self.assertRegex(result.stdout, r"\n1 +2 +no +\d+ +0 +0\n")

    def test_length_against_stitching_report(self):
        log = self.work / "place.log"
        log.write_text("stitch_scan_chains: chain 0 on rx_clk, 3 flops\nstitch_scan_chains: chain 1 on rx_clk, 3 flops\n")
        result = self.run_check(LANE, "--stitch-log", str(log))
        self.assertFailsWith(result, "chain 1 holds 2 of the top module's flops, the stitching report 3")

    def test_length_from_the_tree_stage_replaces_the_stitching_report(self):
        place = self.work / "place.log"
        place.write_text("stitch_scan_chains: chain 0 on rx_clk, 3 flops\nstitch_scan_chains: chain 1 on rx_clk, 3 flops\n")
        tree = self.work / "cts.log"
        tree.write_text("post_cts: chain 1 of 2 flops in 1 clusters, from a to b\n")
        result = self.run_check(LANE, "--stitch-log", str(place), "--stitch-log", str(tree))
        self.assertNotIn("chain 1 holds", result.stdout)
        tree.write_text("post_cts: chain 0 of 4 flops in 1 clusters, from a to b\n")
        result = self.run_check(LANE, "--stitch-log", str(place), "--stitch-log", str(tree))
        self.assertFailsWith(result, "chain 0 holds 3 of the top module's flops, the stitching report 4")

    def test_top_with_lanes_flat(self):
        lane = self.work / "lane.v"
        lane.write_text(LANE)
        result = self.run_check(TOP, "--lane", str(lane))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("scan_shift: PASS 5 chains of mpa_top, 2 to 3 flops, 2 of its own scan flops on them", result.stdout)


if __name__ == "__main__":
    unittest.main()
