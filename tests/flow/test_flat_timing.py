import os
import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from timing_design import run_check, write_design  # noqa: E402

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
        result = self.check("--modes", "func", "--corners", "slow")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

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
