import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "mutant_proof.py"


class MutantProof(unittest.TestCase):
    def setUp(self):
        self.work = pathlib.Path(tempfile.mkdtemp(prefix="mutant_proof_"))
        shutil.copytree(ROOT / "rtl", self.work / "rtl")

    def tearDown(self):
        shutil.rmtree(self.work)

    def patch(self, old, new, name="fec_solver.sv"):
        path = self.work / "rtl" / name
        text = path.read_text()
        self.assertEqual(text.count(old), 1, "patch of %s found no single match" % name)
        path.write_text(text.replace(old, new))

    def run_proof(self):
        return subprocess.run([sys.executable, str(SCRIPT), "--root", str(self.work), "--out", str(self.work / "out")],
                              cwd=ROOT, capture_output=True, text=True)

    def test_mutant_that_changes_the_outputs(self):
        # Without the nonzero-value term a clean codeword (all syndromes zero) passes the
        # reproduction check, so the mutant reports a correction where the solver reports none.
        self.patch("&& roots_complete && values_nonzero && reproduced;", "&& reproduced;")
        result = self.run_proof()
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("mutant_proof: FAIL one_error stuck at 1 not shown equivalent", result.stdout)

    def test_second_reader_of_the_register(self):
        self.patch("sv_uncorrectable[c] <= !clean && !corrected;", "sv_uncorrectable[c] <= !clean && !corrected && !one_error;")
        result = self.run_proof()
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("mutant_proof: FAIL one_error is also read in", result.stdout)

    def test_latch_open_while_the_clock_is_high(self):
        # A latch that opens in the high phase lets an enable change clock the register
        # mid-cycle, so the gate is no longer an enable on the clock edge.
        self.patch("if (!clk) begin", "if (clk) begin", name="mpa_clock_gate.sv")
        result = self.run_proof()
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("mutant_proof: FAIL mpa_clock_gate is not the latch gate", result.stdout)

    def test_gated_clock_read_as_data(self):
        self.patch("reproduced <= (check_index == 2'd0 || reproduced)", "reproduced <= (terms_clk || reproduced)")
        result = self.run_proof()
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("mutant_proof: FAIL terms_clk is used other than as one gated clock", result.stdout)

    def test_design(self):
        result = self.run_proof()
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("mutant_proof: PASS", result.stdout)


if __name__ == "__main__":
    unittest.main()
