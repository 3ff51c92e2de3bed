import pathlib
import shutil
import struct
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_cases import LANE_LEF, write_def

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "layout_picture.py"


def top(banks=8, histograms=4):
    """The planned top: partitions down the west edge, histograms beside them, banks in pairs."""
    lanes, memories, trace = [], [], []
    for lane in range(4):
        y = 400.0 - 120.0 * lane
        lanes.append(("u_lane%d" % lane, "mpa_lane", 3.0, y, "N"))
        memories.append(("u_hist%d.u_sram.u_macro" % lane, "fakeregfile_128x64", 70.0, y + 40.0, "N"))
        trace.append(("u_trace_write.u_pair%d.u_bank_west.u_macro" % lane, "fakeram_256x128", 90.0, y + 10.0, "FN"))
        trace.append(("u_trace_write.u_pair%d.u_bank_east.u_macro" % lane, "fakeram_256x128", 125.0, y + 10.0, "N"))
    cells = [("u_deskew_buffer", "BUFx2_ASAP7_75t_L", 80.0, 20.0, "N")]
    return write_def("mpa_top", 150, 520, lanes + memories[:histograms] + trace[:banks] + cells)


def lane(fec=True):
    placed = [("u_capture_buffer", "BUFx2_ASAP7_75t_L", 2.0, 50.0, "N")]
    if fec:
        placed.append(("u_fec_buffer.u_sram.u_macro", "fakeregfile_128x64", 20.0, 70.0, "N"))
    return write_def("mpa_lane", 53.136, 106.272, placed)


class LayoutPicture(unittest.TestCase):
    def setUp(self):
        self.work = pathlib.Path(tempfile.mkdtemp(prefix="picture_"))
        (self.work / "mpa_lane.lef").write_text(LANE_LEF)

    def tearDown(self):
        shutil.rmtree(self.work)

    def draw(self, top_text, lane_text):
        (self.work / "top.def").write_text(top_text)
        (self.work / "lane.def").write_text(lane_text)
        return subprocess.run([sys.executable, str(SCRIPT), str(self.work / "top.def"), str(self.work / "top.png"),
                               "--lane", str(self.work / "lane.def"), "--lef", str(self.work / "mpa_lane.lef")],
                              cwd=ROOT, capture_output=True, text=True)

    def test_planned_top_is_drawn_across(self):
        result = self.draw(top(), lane())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        header = (self.work / "top.png").read_bytes()[:24]
        width, height = struct.unpack(">II", header[16:24])
        self.assertEqual(width, 800)
        self.assertLess(height, width)

    def test_missing_trace_bank_fails(self):
        result = self.draw(top(banks=7), lane())
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("layout_picture: FAIL expected 8 trace banks (fakeram_256x128), found 7", result.stdout)

    def test_missing_histogram_fails(self):
        result = self.draw(top(histograms=3), lane())
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("layout_picture: FAIL expected 4 histogram SRAMs (fakeregfile_128x64), found 3", result.stdout)

    def test_partition_without_fec_sram_fails(self):
        result = self.draw(top(), lane(fec=False))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("layout_picture: FAIL expected 1 FEC SRAM in the partition (fakeregfile_128x64), found 0", result.stdout)


if __name__ == "__main__":
    unittest.main()
