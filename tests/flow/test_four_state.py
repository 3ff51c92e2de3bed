import gzip
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "four_state.py"
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]


class FourState(unittest.TestCase):
    def setUp(self):
        self.work = pathlib.Path(tempfile.mkdtemp(prefix="four_state_"))
        shutil.copytree(ROOT / "rtl", self.work / "rtl")

    def tearDown(self):
        shutil.rmtree(self.work)

    def patch(self, name, old, new):
        path = self.work / "rtl" / name
        text = path.read_text()
        self.assertEqual(text.count(old), 1, "patch of %s found no single match" % name)
        path.write_text(text.replace(old, new))

    def run_check(self, run_ns=1500):
        return subprocess.run([sys.executable, str(SCRIPT), "--root", str(self.work), "--run-ns", str(run_ns),
                               "--out", str(self.work / "out")], cwd=ROOT, capture_output=True, text=True)

    def test_snapshot_flag_without_reset(self):
        # The repeated-snapshot flag of lane_regs holds its value, so without a reset it stays
        # unknown, and the bench's read of each lane's STATUS carries it onto ring_out_data.
        self.patch("lane_regs.sv", "      snapshot_again <= 1'b0;\n      snapshot_request <= 1'b0;\n",
                   "      snapshot_request <= 1'b0;\n")
        result = self.run_check()
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("four_state: FAIL", result.stdout)
        self.assertIn("u_lane0.ring_out_data from", result.stdout)

    def test_rtl_that_does_not_compile(self):
        self.patch("lane_capture.sv", "endmodule", "endmodul")
        result = self.run_check()
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("four_state: FAIL Icarus does not compile the RTL", result.stdout)

    def test_run_shorter_than_register_traffic(self):
        result = self.run_check(run_ns=500)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("four_state: FAIL the simulation reported 1 errors, first: ERROR run_ns=500.0 ends before", result.stdout)


# A lane netlist that only passes the ring through, with one gated flop. The gate's enable
# comes from a flop that is reset with core_rst_n or, in place of ENABLE, from one without reset.
GATED_LANE = """module mpa_lane (rx_clk, rx_rst_n, rxd, pay_valid, pay_data, pay_tag, pay_credit, evt_valid, evt_index,
  evt_credit, lane_ready, lane_locked, core_clk, core_rst_n, ring_clk, ring_rst_n, ring_in_valid, ring_in_data,
  ring_out_valid, ring_out_data, lane_id, scan_en, scan_in, scan_out);
 input rx_clk, rx_rst_n, pay_credit, evt_credit, core_clk, core_rst_n, ring_clk, ring_rst_n, ring_in_valid, scan_en;
 input [19:0] rxd;
 input [7:0] ring_in_data;
 input [1:0] lane_id;
 input [3:0] scan_in;
 output pay_valid, evt_valid, lane_ready, lane_locked, ring_out_valid;
 output [31:0] pay_data;
 output [1:0] pay_tag;
 output [7:0] evt_index, ring_out_data;
 output [3:0] scan_out;
 wire reset_qn, free_qn, enable, gated, data_qn;
 DFFHQNx1_ASAP7_75t_L reset_flop (.CLK(core_clk), .D(core_rst_n), .QN(reset_qn));
 DFFHQNx1_ASAP7_75t_L free_flop (.CLK(core_clk), .D(free_qn), .QN(free_qn));
 INVx1_ASAP7_75t_SL enable_inverter (.A(ENABLE), .Y(enable));
 ICGx1_ASAP7_75t_L gate (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
 DFFHQNx1_ASAP7_75t_SL data_flop (.CLK(gated), .D(data_qn), .QN(data_qn));
 assign ring_out_valid = ring_in_valid;
 assign ring_out_data = ring_in_data;
 assign pay_valid = 1'b0;
 assign evt_valid = 1'b0;
 assign lane_ready = 1'b0;
 assign lane_locked = 1'b0;
 assign pay_data = {31'd0, data_qn};
 assign pay_tag = 2'd0;
 assign evt_index = 8'd0;
 assign scan_out = 4'd0;
endmodule
"""


class FourStateNetlist(unittest.TestCase):
    def setUp(self):
        self.work = pathlib.Path(tempfile.mkdtemp(prefix="four_state_netlist_"))

    def tearDown(self):
        shutil.rmtree(self.work)

    def run_check(self, *arguments):
        return subprocess.run([sys.executable, str(SCRIPT), "--run-ns", "1500", "--out", str(self.work / "out")] + list(arguments),
                              cwd=ROOT, capture_output=True, text=True)

    def synthesize_lane(self, rtl):
        # A plain Yosys synthesis to the RVT cells of the typical corner, with the FEC SRAM as a
        # black box, in place of the flow's synthesis, which CI can't spare the time for.
        library = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
        liberty = {}
        for group in LIBERTY_GROUPS:
            found = sorted(library.glob("asap7sc7p5t_%s_RVT_TT_nldm_*.lib*" % group))
            self.assertTrue(found, "no %s RVT Liberty in %s" % (group, library))
            opener = gzip.open if found[0].suffix == ".gz" else open
            with opener(found[0], "rt") as handle:
                path = self.work / ("%s.lib" % group)
                path.write_text(handle.read())
            liberty[group] = path
        files = [str(rtl / pathlib.Path(name).relative_to("rtl")) for name in json.loads((ROOT / "designs" / "lane.json").read_text())["files"]]
        netlist = self.work / "mpa_lane.v"
        script = self.work / "synth.ys"
        script.write_text("\n".join([
            "read_slang -D SYNTHESIS --ignore-assertions --top mpa_lane --blackboxed-module fakeregfile_128x64 %s %s"
            % (" ".join(files), ROOT / "tests" / "fourstate" / "fakeregfile_128x64.v"),
            "synth -flatten -top mpa_lane",
            "dfflibmap -liberty %s -dont_use DFFHQx4*" % liberty["SEQ"],
            "abc %s -dont_use *x1p* -dont_use *xp*" % " ".join("-liberty %s" % path for path in liberty.values()),
            "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L",
            "opt_clean -purge",
            "write_verilog -noattr -noexpr %s" % netlist,
        ]) + "\n")
        result = subprocess.run(["yosys", "-q", "-l", str(self.work / "synth.log"), str(script)], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        return netlist

    def test_lane_with_blk_locked_reset_removed(self):
        # With the reset of blk_locked gone the RTL check passes, since if (x) takes the else
        # branch. In gates the unknown reaches lane_locked through the rx_locked AND gate.
        rtl = self.work / "rtl"
        shutil.copytree(ROOT / "rtl", rtl)
        path = rtl / "block_sync.sv"
        text = path.read_text()
        old = "      blk_locked <= 1'b0;\n      valid_count <= 4'd0;\n"
        self.assertEqual(text.count(old), 1, "patch of block_sync.sv found no single match")
        path.write_text(text.replace(old, "      valid_count <= 4'd0;\n"))
        result = self.run_check("--lane-netlist", str(self.synthesize_lane(rtl)))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("four_state: FAIL", result.stdout)
        self.assertIn("gate-level lanes", result.stdout)
        for lane in range(4):
            self.assertIn("u_lane%d.lane_locked from" % lane, result.stdout)

        # The rest of the lane comes out of reset, so the netlist and its models are sound.
        rows = {line.split()[0]: line.split() for line in (self.work / "out" / "report.txt").read_text().splitlines()[2:]}
        for lane in range(4):
            for port in ("lane_ready", "ring_out_valid"):
                self.assertEqual(rows["u_lane%d.%s" % (lane, port)][1], "0", "u_lane%d.%s is unknown" % (lane, port))

    def test_top_netlist_without_lane_netlist(self):
        result = self.run_check("--top-netlist", str(self.work / "mpa_top.v"))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("four_state: FAIL the top netlist holds mpa_lane as a black box", result.stdout)

    def test_missing_netlist(self):
        result = self.run_check("--lane-netlist", str(self.work / "absent.v"))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("four_state: FAIL no netlist", result.stdout)

    def test_clock_gate_known_after_reset(self):
        netlist = self.work / "mpa_lane.v"
        netlist.write_text(GATED_LANE.replace("ENABLE", "reset_qn"))
        result = self.run_check("--lane-netlist", str(netlist))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("0 of 4 clock gate cells unknown after reset", result.stdout)

    def test_clock_gate_enabled_by_a_flop_without_reset(self):
        # Every control output stays known, so only the gate's own latch shows the fault.
        netlist = self.work / "mpa_lane.v"
        netlist.write_text(GATED_LANE.replace("ENABLE", "free_qn"))
        result = self.run_check("--lane-netlist", str(netlist))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("four_state: FAIL 0 of 27 control outputs unknown", result.stdout)
        self.assertIn("4 of 4 clock gate cells unknown after reset", result.stdout)
        self.assertIn("u_lane0.gate", result.stdout)

    def test_netlist_with_unknown_cell(self):
        netlist = self.work / "mpa_lane.v"
        netlist.write_text("module mpa_lane (rx_clk);\n  input rx_clk;\n  NOSUCHCELL_ASAP7_75t_R u_cell (.A(rx_clk));\nendmodule\n")
        result = self.run_check("--lane-netlist", str(netlist))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("four_state: FAIL Icarus does not compile the netlists", result.stdout)


if __name__ == "__main__":
    unittest.main()
