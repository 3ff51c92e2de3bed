import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_cases import write_def

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "slvt_share.py"


def cells(slvt, others):
    placed = [("slvt%d" % index, "INVx1_ASAP7_75t_SL", 0.108 * index, 0, "N") for index in range(slvt)]
    placed += [("lvt%d" % index, "INVx1_ASAP7_75t_L", 0.108 * index, 0.27, "FS") for index in range(others)]
    # Fill, decap and taps in SLVT, which would tip the share over the limit if they counted.
    placed += [("fill%d" % index, "FILLER_ASAP7_75t_SL", 0.054 * index, 0.54, "N") for index in range(20)]
    placed += [("decap%d" % index, "DECAPx1_ASAP7_75t_SL", 0.162 * index, 0.81, "FS") for index in range(5)]
    placed += [("tap%d" % index, "TAPCELL_ASAP7_75t_L", 0.108 * index, 1.08, "N") for index in range(5)]
    return placed


class SlvtShare(unittest.TestCase):
    def setUp(self):
        self.work = pathlib.Path(tempfile.mkdtemp(prefix="slvt_share_"))

    def tearDown(self):
        shutil.rmtree(self.work)

    def run_check(self, lane_slvt, top_slvt):
        (self.work / "lane.def").write_text(write_def("mpa_lane", 10, 10, cells(lane_slvt, 20 - lane_slvt)))
        (self.work / "top.def").write_text(write_def("mpa_top", 10, 10, cells(top_slvt, 20 - top_slvt)))
        return subprocess.run([sys.executable, str(SCRIPT), "--lane", str(self.work / "lane.def"), "--top", str(self.work / "top.def")],
                              cwd=ROOT, capture_output=True, text=True)

    def test_at_the_limit(self):
        result = self.run_check(5, 5)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("slvt_share: PASS lane SLVT 5 of 20 cells, 25.0%", result.stdout)
        self.assertIn("slvt_share: PASS overall SLVT 25 of 100 cells, 25.0%", result.stdout)

    def test_lane_over_the_limit(self):
        result = self.run_check(6, 2)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("slvt_share: FAIL lane SLVT 6 of 20 cells, 30.0%", result.stdout)
        self.assertIn("slvt_share: PASS top SLVT 2 of 20 cells, 10.0%", result.stdout)
        self.assertIn("slvt_share: FAIL overall SLVT 26 of 100 cells, 26.0%", result.stdout)

    def test_missing_top(self):
        (self.work / "lane.def").write_text(write_def("mpa_lane", 10, 10, cells(1, 19)))
        result = subprocess.run([sys.executable, str(SCRIPT), "--lane", str(self.work / "lane.def"), "--top", str(self.work / "none")],
                                cwd=ROOT, capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("slvt_share: FAIL no", result.stdout)


if __name__ == "__main__":
    unittest.main()
