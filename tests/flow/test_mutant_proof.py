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

    def patch(self, old, new):
        path = self.work / "rtl" / "fec_solver.sv"
        text = path.read_text()
        self.assertEqual(text.count(old), 1, "patch of fec_solver.sv found no single match")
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


if __name__ == "__main__":
    unittest.main()
