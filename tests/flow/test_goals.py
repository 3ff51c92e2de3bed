"""The ECO's reading of the top's setup goal (flow/top/goals.tcl)."""
import pathlib
import shutil
import subprocess
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
GOALS = ROOT / "flow" / "top" / "goals.tcl"
TCLSH = shutil.which("tclsh")

READ = """
source {goals}
puts "goal [mpa::setup_goal_ps {limits}]"
"""


class SetupGoal(unittest.TestCase):
    def setUp(self):
        self.assertIsNotNone(TCLSH, "tclsh is not installed")
        self.work = pathlib.Path(tempfile.mkdtemp(prefix="goals_"))

    def tearDown(self):
        shutil.rmtree(self.work)

    def read(self, limits):
        script = self.work / "read.tcl"
        script.write_text(READ.format(goals=GOALS, limits=limits))
        return subprocess.run([TCLSH, str(script)], cwd=ROOT, capture_output=True, text=True)

    def limits(self, text):
        path = self.work / "limits.toml"
        path.write_text(text)
        return path

    def test_project_limits(self):
        result = self.read(ROOT / "signoff" / "top.limits.toml")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("ECO: setup goal 30.0 ps at SS; repairs aim at 40.0 ps", result.stdout)
        self.assertIn("goal 30.0", result.stdout)

    def test_no_goal(self):
        result = self.read(self.limits('[[goal]]\nfigure = "power_mw"\nmax = 130.0\n'))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("holds 0 setup_slack_ns goals", result.stderr)

    def test_two_goals(self):
        text = '[[goal]]\nfigure = "setup_slack_ns"\nmin = 0.030\n\n[[goal]]\nfigure = "setup_slack_ns"\nmin = 0.040\n'
        result = self.read(self.limits(text))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("holds 2 setup_slack_ns goals", result.stderr)

    def test_goal_without_min(self):
        # A min of another table after the goal is not the goal's.
        text = '[[goal]]\nfigure = "setup_slack_ns"\nmax = 0.030\n\n[limits]\nmin = 4\n'
        result = self.read(self.limits(text))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("has no readable min", result.stderr)


if __name__ == "__main__":
    unittest.main()
