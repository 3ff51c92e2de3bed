import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_cases import write_def

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "utilization.py"


def lane(buffers):
    # Core of 360 sites by 134 rows (19.44 x 36.18 um, 703.34 um2) with the FEC SRAM (280.90 um2).
    placed = [("u_sram", "fakeregfile_128x64", 5.4, 1.08, "N")]
    placed += [("buffer%d" % index, "BUFx24_ASAP7_75t_L", 0, 0.27 * (index % 134), "N") for index in range(buffers)]
    placed += [("tap%d" % index, "TAPCELL_ASAP7_75t_L", 18, 0.27 * index, "N") for index in range(10)]
    # Decap and fill that would lift a short design over the target if they counted.
    placed += [("decap%d" % index, "DECAPx10_ASAP7_75t_L", 12, 0.27 * (index % 134), "N") for index in range(200)]
    placed += [("fill%d" % index, "FILLER_ASAP7_75t_L", 17, 0.27 * (index % 134), "N") for index in range(100)]
    return write_def("mpa_lane", 19.44, 36.18, placed, rows=134)


class Utilization(unittest.TestCase):
    def setUp(self):
        self.work = pathlib.Path(tempfile.mkdtemp(prefix="utilization_"))

    def tearDown(self):
        shutil.rmtree(self.work)

    def run_check(self, buffers):
        path = self.work / "lane.def"
        path.write_text(lane(buffers))
        return subprocess.run([sys.executable, str(SCRIPT), str(path)], cwd=ROOT, capture_output=True, text=True)

    def test_at_target(self):
        # (260 x 0.4374 + 10 x 0.02916 + 280.896) / 703.34 = 56.1%
        result = self.run_check(260)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("utilization: PASS 56.1% = (cells 114.0 um2 + SRAM 280.9 um2) / core 703.3 um2", result.stdout)

    def test_below_target(self):
        # (250 x 0.4374 + 10 x 0.02916 + 280.896) / 703.34 = 55.5%
        result = self.run_check(250)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("utilization: FAIL 55.5% = (cells 109.6 um2 + SRAM 280.9 um2) / core 703.3 um2", result.stdout)


if __name__ == "__main__":
    unittest.main()
