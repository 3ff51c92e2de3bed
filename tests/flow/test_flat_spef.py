import pathlib
import re
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from timing_design import ROOT, write_design  # noqa: E402


def unmapped(text):
    """The SPEF text with every index written as its name and without a name map, as an estimate is written."""
    if "*NAME_MAP" not in text:
        return text
    head, rest = text.split("*NAME_MAP", 1)
    table, body = rest.split("\n\n", 1)
    names = dict(line.split() for line in table.strip().splitlines())
    return head.rstrip("\n") + "\n\n" + re.sub(r"\*\d+", lambda match: names[match.group(0)], body)


class FlatSpef(unittest.TestCase):
    def setUp(self):
        self.folder = pathlib.Path(tempfile.mkdtemp())
        self.addCleanup(subprocess.run, ["rm", "-rf", str(self.folder)])
        write_design(self.folder, parasitics=True)

    def join(self, *extra):
        return subprocess.run([sys.executable, str(ROOT / "scripts" / "flat_spef.py"), "--top", str(self.folder / "top.spef"),
                               "--lane", str(self.folder / "lane.spef"), "--out", str(self.folder / "flat.spef")] + list(extra),
                              cwd=ROOT, capture_output=True, text=True)

    def test_boundary_nets_are_joined_at_the_pins(self):
        result = self.join()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        # rx_clk, core_clk, ring_clk, din, dout and 20 rxd bits
        for lane in range(4):
            self.assertIn("flat_spef: u_lane%d joined at 25 pins" % lane, result.stdout)
        text = (self.folder / "flat.spef").read_text()
        self.assertNotIn("*D mpa_lane", text)
        names = dict(line.split() for line in text.split("*NAME_MAP")[1].split("*PORTS")[0].strip().splitlines())
        index = {name: token for token, name in names.items()}
        net = text.split("*D_NET %s " % index["rxd2[7]"])[1].split("*END")[0]
        capture = index["u_lane2/u_lane_capture\\.capture_word\\[7\\]\\$_DFF_P_"]
        self.assertIn("*I %s:D I *D DFFHQNx1_ASAP7_75t_L" % capture, net)
        self.assertIn("%s:rxd[7]" % index["u_lane2"], net.split("*RES")[1])

    def test_estimates_without_name_maps_are_joined(self):
        self.assertEqual(self.join().returncode, 0)
        expected = unmapped((self.folder / "flat.spef").read_text())
        mapped = {name: (self.folder / name).read_text() for name in ("top.spef", "lane.spef")}
        for without in (["top.spef", "lane.spef"], ["lane.spef"], ["top.spef"]):
            with self.subTest(without=without):
                for name, text in mapped.items():
                    (self.folder / name).write_text(unmapped(text) if name in without else text)
                result = self.join()
                self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
                for lane in range(4):
                    self.assertIn("flat_spef: u_lane%d joined at 25 pins" % lane, result.stdout)
                text = (self.folder / "flat.spef").read_text()
                if len(without) == 2:
                    self.assertNotIn("*NAME_MAP", text.split("*PORTS")[0])
                self.assertEqual(unmapped(text), expected)

    def test_partition_units_are_converted(self):
        self.assertEqual(self.join().returncode, 0)
        expected = (self.folder / "flat.spef").read_text()
        lane = self.folder / "lane.spef"
        text = lane.read_text().replace("*C_UNIT 1 PF", "*C_UNIT 1 FF").replace("*R_UNIT 1 OHM", "*R_UNIT 1 KOHM")
        text = re.sub(r"^(\*D_NET \S+) (\S+)$", lambda match: "%s %g" % (match.group(1), float(match.group(2)) * 1000), text, flags=re.M)
        lane.write_text(text.replace(" 0.0005\n", " 0.5\n").replace(" 10\n", " 0.01\n"))
        result = self.join()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual((self.folder / "flat.spef").read_text(), expected)

    def test_unknown_unit_fails(self):
        lane = self.folder / "lane.spef"
        lane.write_text(lane.read_text().replace("*R_UNIT 1 OHM", "*R_UNIT 1 MOHM"))
        result = self.join()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed *R_UNIT 1 MOHM", result.stdout)
        self.assertFalse((self.folder / "flat.spef").exists())

    def test_naming_mismatch_fails(self):
        lane = self.folder / "lane.spef"
        lane.write_text(lane.read_text().replace("*DIVIDER /", "*DIVIDER ."))
        result = self.join()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("flat_spef: FAIL *DIVIDER differs: / in the top, . in the partition", result.stdout)

    def test_truncated_file_fails(self):
        lane = self.folder / "lane.spef"
        text = lane.read_text()
        lane.write_text(text[:text.rindex("*END")])
        result = self.join()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("ends inside a net", result.stdout)

    def test_top_without_partition_fails(self):
        result = self.join("--cell", "mpa_core")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("connects to no mpa_core pin", result.stdout)


if __name__ == "__main__":
    unittest.main()
