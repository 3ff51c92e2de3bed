import os
import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from timing_design import join_parasitics, run_check, write_design  # noqa: E402

# Stands in for sta and prints one session's records as given.
FAKE_TOOL = """#!/bin/sh
cat <<'RECORDS'
{records}
RECORDS
"""


class FlatTiming(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def design(self, **options):
        folder = self.folder.name
        self.arguments = write_design(folder, **options)
        self.arguments += ["--top-sdc", "func=%s/top.sdc" % folder, "shift=%s/top.sdc" % folder,
                           "--out", folder + "/out"]

    def check(self, *extra):
        return run_check("flat_timing.py", self.arguments + list(extra))

    def fake_tool(self, records):
        path = os.path.join(self.folder.name, "fake_sta")
        with open(path, "w") as script:
            script.write(FAKE_TOOL.format(records="\n".join(records)))
        os.chmod(path, 0o755)
        return path

    def test_long_path_in_partition_fails(self):
        self.design(logic_depth=120)
        result = self.check("--modes", "func")
        self.assertNotEqual(result.returncode, 0)
        self.assertRegex(result.stdout, r"FAIL  func slow inside partition u_lane2 WNS -\d+")
        self.assertIn("PASS  func slow across the boundary WNS", result.stdout)
        self.assertIn("PASS  func fast inside partition u_lane2 worst hold", result.stdout)

    def test_short_path_passes(self):
        self.design()
        result = self.check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS  shift fast u_lane3 rxd capture worst hold", result.stdout)
        self.assertRegex(result.stdout, r"shift +FF +[\d.]+ +0\.0 +[\d.]+ +0\.0")

    def test_mode_or_corner_left_out_fails(self):
        self.design()
        result = self.check("--modes", "func", "--corners", "slow")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  func FF: not timed", result.stdout)
        self.assertIn("FAIL  shift SS: not timed", result.stdout)

    def test_rxd_hold_miss_fails(self):
        self.design(rxd_clock_depth=12)
        result = self.check()
        self.assertNotEqual(result.returncode, 0)
        self.assertRegex(result.stdout, r"FAIL  shift fast u_lane2 rxd capture worst hold -\d+")
        self.assertIn("PASS  shift fast u_lane2 rxd capture WNS", result.stdout)

    def test_missing_rxd_capture_flop_fails(self):
        self.design(rxd_bits=19)
        result = self.check()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  func slow u_lane0: 19 rxd capture pins found, expected 20", result.stdout)

    def test_split_parasitics_fail_and_joined_pass(self):
        self.arguments = write_design(self.folder.name, parasitics=True)
        self.arguments += ["--top-sdc", "func=%s/top.sdc" % self.folder.name, "shift=%s/top.sdc" % self.folder.name,
                           "--out", self.folder.name + "/out"]
        result = self.check()
        self.assertNotEqual(result.returncode, 0)
        self.assertRegex(result.stdout, r"FAIL  func slow parasitics: 0 drivers unannotated, [1-9]\d* partially annotated")
        self.assertIn("outside the parasitics: core_clk to u_lane0/", result.stdout)

        result = self.check("--flat-spef", join_parasitics(self.folder.name))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS  shift fast parasitics: 0 drivers unannotated, 0 partially annotated", result.stdout)

    def test_unannotated_driver_fails(self):
        self.arguments = write_design(self.folder.name, parasitics=True)
        self.arguments += ["--out", self.folder.name + "/out"]
        tool = self.fake_tool(["RECORD annotation_example unannotated u_lane1/_123_/Y", "RECORD annotation 1 0 7 0",
                               "RECORD instances u_lane0 u_lane1 u_lane2 u_lane3", "RECORD end"])
        result = self.check("--modes", "func", "--corners", "slow", "--tool", tool)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  func slow parasitics: 1 drivers unannotated, 0 partially annotated (0 loads outside "
                      "their net's parasitics), 7 drivers without a load", result.stdout)

    def test_missing_annotation_figure_fails(self):
        self.arguments = write_design(self.folder.name, parasitics=True)
        self.arguments += ["--out", self.folder.name + "/out"]
        tool = self.fake_tool(["RECORD instances u_lane0 u_lane1 u_lane2 u_lane3", "RECORD end"])
        result = self.check("--modes", "func", "--corners", "slow", "--tool", tool)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  func slow: no parasitic annotation figure", result.stdout)

    def test_missing_top_netlist_fails(self):
        self.design()
        result = self.check("--top-netlist", self.folder.name + "/absent.v")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  flat timing can't run: no ", result.stdout)

    def test_unparsed_line_fails(self):
        self.design()
        tool = self.fake_tool(["RECORD instances u_lane0 u_lane1 u_lane2 u_lane3",
                               "RECORD slack setup top 12.5 0.0", "RECORD end"])
        result = self.check("--modes", "func", "--corners", "slow", "--tool", tool)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  func slow: unparsed report line: RECORD slack setup top 12.5 0.0", result.stdout)

    def test_missing_figures_fail(self):
        self.design()
        tool = self.fake_tool(["RECORD instances u_lane0 u_lane1 u_lane2 u_lane3", "RECORD end"])
        result = self.check("--modes", "func", "--corners", "slow", "--tool", tool)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  func slow setup: no setup figure for top", result.stdout)
        self.assertIn("FAIL  func slow: no whole-design setup figure", result.stdout)

    def test_session_cut_short_fails(self):
        self.design()
        tool = self.fake_tool(["RECORD instances u_lane0 u_lane1 u_lane2 u_lane3"])
        result = self.check("--modes", "func", "--corners", "slow", "--tool", tool)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  func slow: the session ended before its last record", result.stdout)


if __name__ == "__main__":
    unittest.main()
