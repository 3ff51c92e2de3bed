import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "four_state.py"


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

    def run_check(self):
        return subprocess.run([sys.executable, str(SCRIPT), "--root", str(self.work), "--run-ns", "1500",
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


if __name__ == "__main__":
    unittest.main()
