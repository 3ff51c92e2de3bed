import os
import pathlib
import re
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
PLACED = ROOT / os.environ.get("LANE_PLACED_DEF", "build/lane/results/asap7/lane/base/3_place.def")
WORK = ROOT / "build" / "tests" / "check_floorplan"


def run_check(def_file):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(def_file)],
                          cwd=ROOT, capture_output=True, text=True)


class CheckFloorplan(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        if not PLACED.is_file():
            raise RuntimeError("no placed lane at %s" % PLACED)
        cls.text = PLACED.read_text()
        WORK.mkdir(parents=True, exist_ok=True)

    def mutate(self, name, old, new, count=1):
        text, done = re.subn(old, new, self.text, count=count, flags=re.M)
        self.assertEqual(done, count, "mutation %s found nothing to change" % name)
        path = WORK / (name + ".def")
        path.write_text(text)
        return run_check(path)

    def assertFailsWith(self, result, message):
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("FAIL  " + message, result.stdout)

    def test_placed_lane_passes(self):
        result = run_check(PLACED)
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_clock_pin_on_wrong_edge(self):
        east = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", self.text).group(1)) - 12
        result = self.mutate("rx_clk_east", r"(- rx_clk \+ NET rx_clk[^;]*?FIXED \( )\d+( \d+ \))", r"\g<1>%d\2" % east)
        self.assertFailsWith(result, "west edge holds exactly rxd, rx_clk and rx_rst_n")

    def test_pin_inside_the_edge(self):
        result = self.mutate("core_clk_inside", r"(- core_clk \+ NET core_clk[^;]*?FIXED \( )(\d+)( \d+ \))",
                             lambda match: "%s%d%s" % (match.group(1), int(match.group(2)) - 2000, match.group(3)))
        self.assertFailsWith(result, "every signal pin on the west or east edge: core_clk")

    def test_mirrored_sram(self):
        result = self.mutate("sram_mirrored", r"(fakeregfile_128x64 \+ \w+ \( \d+ \d+ \) )N\b", r"\1FN")
        self.assertFailsWith(result, "FEC SRAM unrotated (N), pins facing west: FN")

    def test_broken_chain(self):
        result = self.mutate("chain_cut", r" \( PIN scan_out\[2\] \)", "")
        self.assertFailsWith(result, "chain 2 runs from scan_in[2] to scan_out[2]")

    def test_cell_in_keepout(self):
        sram = re.search(r"fakeregfile_128x64 \+ \w+ \( (\d+) (\d+) \)", self.text)
        x, y = int(sram.group(1)) - 500, int(sram.group(2)) + 5000
        result = self.mutate("keepout", r"^(\s+- \S+ TAPCELL_ASAP7_75t_\w+ \+ SOURCE DIST \+ FIXED \( )\d+ \d+( \))", r"\g<1>%d %d\2" % (x, y))
        self.assertFailsWith(result, "no cell in the SRAM's keep-out")


if __name__ == "__main__":
    unittest.main()
