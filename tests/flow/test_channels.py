import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_cases import LANE_LEF, write_def

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "channels.py"
HEIGHT = 106.272


def top(channels, orients=("N", "N", "N", "N"), order=(0, 1, 2, 3)):
    """The four partitions down the west edge from the north, with the given channels between them."""
    placed, y = [], 460.0
    for slot, lane in enumerate(order):
        y -= HEIGHT
        placed.append(("u_lane%d" % lane, "mpa_lane", 5.0, y, orients[slot]))
        if slot < 3:
            y -= channels[slot]
    return write_def("mpa_top", 170, 460, placed)


class Channels(unittest.TestCase):
    def setUp(self):
        self.work = pathlib.Path(tempfile.mkdtemp(prefix="channels_"))
        (self.work / "mpa_lane.lef").write_text(LANE_LEF)

    def tearDown(self):
        shutil.rmtree(self.work)

    def run_check(self, text):
        path = self.work / "top.def"
        path.write_text(text)
        return subprocess.run([sys.executable, str(SCRIPT), str(path), "--lef", str(self.work / "mpa_lane.lef")],
                              cwd=ROOT, capture_output=True, text=True)

    def test_planned_floorplan(self):
        result = self.run_check(top((6, 6, 12)))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("channels: PASS widest channel 12.000 um", result.stdout)

    def test_wide_channel(self):
        result = self.run_check(top((6, 12.5, 6)))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("channels: FAIL channel u_lane1 to u_lane2 12.500 um", result.stdout)

    def test_lanes_out_of_order(self):
        result = self.run_check(top((6, 6, 6), order=(0, 2, 1, 3)))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("channels: FAIL channel u_lane1 to u_lane2 -218.544 um", result.stdout)

    def test_mirrored_lane(self):
        result = self.run_check(top((6, 6, 6), orients=("N", "N", "FN", "N")))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("channels: FAIL u_lane2 unrotated (MY)", result.stdout)


if __name__ == "__main__":
    unittest.main()
