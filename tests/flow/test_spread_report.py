import pathlib
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from timing_design import run_check, write_design  # noqa: E402


class SpreadReport(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def design(self, **options):
        self.arguments = write_design(self.folder.name, **options)
        self.arguments += ["--top-sdc", self.folder.name + "/top.sdc", "--out", self.folder.name + "/out"]

    def check(self, *extra):
        return run_check("spread_report.py", self.arguments + list(extra))

    def test_balanced_buses_pass(self):
        self.design()
        result = self.check("--levels", "lane")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS  slow lane u_elastic_fifo.wr_gray spread", result.stdout)

    def test_slow_bit_fails_spread_but_not_its_bound(self):
        self.design(slow_bit=20)
        result = self.check()
        self.assertNotEqual(result.returncode, 0)
        for placement in ("lane", "u_lane0", "u_lane3"):
            self.assertIn("PASS  slow %s u_elastic_fifo.wr_gray worst bit 2" % placement, result.stdout)
            self.assertIn("FAIL  slow %s u_elastic_fifo.wr_gray spread" % placement, result.stdout)
        self.assertIn("PASS  fast lane u_event_fifo.rd_gray spread", result.stdout)

    def test_missing_bit_fails(self):
        self.design()
        netlist = self.folder.name + "/lane.v"
        with open(netlist) as source:
            lines = [line for line in source if "u_event_fifo.u_sync_rd_gray.stage1[3]" not in line]
        with open(netlist, "w") as target:
            target.writelines(lines)
        result = self.check("--levels", "lane", "--corners", "slow")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  slow lane u_event_fifo.u_sync_rd_gray has 3 first-stage flops, expected 4", result.stdout)

    def test_missing_parasitics_fail(self):
        self.design()
        result = self.check("--lane-spef", self.folder.name + "/lane.spef")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL  spread report can't run: no ", result.stdout)


if __name__ == "__main__":
    unittest.main()
