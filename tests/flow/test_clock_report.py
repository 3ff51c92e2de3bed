import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from timing_design import run_check, write_design  # noqa: E402


class ClockReport(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def check(self, *extra, **design):
        arguments = write_design(self.folder.name, **design)
        arguments += ["--top-sdc", self.folder.name + "/top.sdc", "--out", self.folder.name + "/out"]
        return run_check("clock_report.py", arguments + list(extra))

    def test_plain_clocks_pass(self):
        result = self.check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS  flat slow core_clk skew across the hierarchy", result.stdout)

    def test_late_branch_fails_insertion_and_skew(self):
        result = self.check(clock_depth=25)
        self.assertNotEqual(result.returncode, 0)
        self.assertRegex(result.stdout, r"FAIL  lane slow rx_clk insertion \d+\.\d ps at pipe_second")
        self.assertRegex(result.stdout, r"FAIL  lane slow rx_clk skew \d+\.\d ps")
        self.assertRegex(result.stdout, r"FAIL  flat slow u_lane1 rx_clk1 skew \d+\.\d ps")
        self.assertIn("PASS  lane slow core_clk insertion", result.stdout)

    def test_top_without_tree_fails(self):
        result = self.check("--top-clocks", "ideal")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  clock report can't run: the top has no clock tree", result.stdout)


if __name__ == "__main__":
    unittest.main()
