import gzip
import os
import pathlib
import sys
import tempfile
import unittest
from unittest import mock

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import timing_session  # noqa: E402

CONDITION = 'when : "(ENA) + (!ENA * SE)";'

# A clock gate cell cut down from the kit's SEQ Liberty, with a flop beside it whose arcs
# carry conditions of their own.
GATE = """  cell (ICGx1_ASAP7_75t_L) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK & IQ";
      timing () {
        related_pin : "CLK";
        sdf_cond : "(ENA) | (~ENA & SE)";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        ARC_CONDITION
        cell_fall (delay_template_7x7) {
          values ("1, 2");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
      }
      internal_power () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
      }
    }
  }
"""
FLOP = """  cell (DFFHQNx1_ASAP7_75t_L) {
    pin (QN) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
      }
    }
  }
"""


def liberty(*cells):
    return "library (asap7sc7p5t_SEQ_LVT_SS_nldm_220123) {\n%s}\n" % "".join(cells)


def gate(name="ICGx1_ASAP7_75t_L", condition=CONDITION):
    return GATE.replace("ICGx1_ASAP7_75t_L", name).replace("ARC_CONDITION", condition)


class LibertyMend(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.work = pathlib.Path(self.folder.name)
        self.out = self.work / "mended"

    def write(self, name, text):
        path = self.work / name
        if name.endswith(".gz"):
            with gzip.open(path, "wt") as handle:
                handle.write(text)
        else:
            path.write_text(text)
        return path

    def test_gate_arc_loses_its_condition(self):
        text = liberty(gate(), FLOP)
        source = self.write("seq.lib", text)
        mended = pathlib.Path(timing_session.mend_liberty(source, self.out))
        self.assertEqual(mended.parent, self.out)
        result = mended.read_text()
        self.assertEqual(result.count(CONDITION), text.count(CONDITION) - 1)
        self.assertRegex(result, r"timing_type : combinational_fall;\s*cell_fall")
        self.assertIn('when : "(!ENA * !SE)";', result)
        self.assertIn(FLOP, result)
        self.assertIn("internal_power () {\n        related_pin : \"CLK\";\n        " + CONDITION, result)
        self.assertEqual(source.read_text(), text)

    def test_gate_without_the_condition_fails(self):
        source = self.write("seq.lib", liberty(gate(condition='when : "(ENA)";'), FLOP))
        with self.assertRaises(timing_session.CheckError) as raised:
            timing_session.mend_liberty(source, self.out)
        self.assertIn("ICGx1_ASAP7_75t_L (0)", str(raised.exception))
        self.assertFalse(self.out.exists())

    def test_one_gate_of_two_without_the_condition_fails(self):
        source = self.write("seq.lib", liberty(gate(), gate("ICGx2_ASAP7_75t_L", condition="")))
        with self.assertRaises(timing_session.CheckError) as raised:
            timing_session.mend_liberty(source, self.out)
        self.assertIn("ICGx2_ASAP7_75t_L (0)", str(raised.exception))
        self.assertNotIn("ICGx1", str(raised.exception))

    def test_file_without_gates_is_read_as_it_is(self):
        source = self.write("simple.lib.gz", liberty(FLOP))
        self.assertEqual(timing_session.mend_liberty(source, self.out), str(source))
        self.assertFalse(self.out.exists())

    def test_compressed_liberty_is_mended_uncompressed(self):
        source = self.write("seq.lib.gz", liberty(gate()))
        mended = pathlib.Path(timing_session.mend_liberty(source, self.out))
        self.assertEqual(mended.name, "seq.lib")
        self.assertNotRegex(mended.read_text(), timing_session.GATE_CONDITION)

    def fake_kit(self, seq_text):
        library = self.work / "flow" / "platforms" / "asap7" / "lib" / "NLDM"
        library.mkdir(parents=True)
        for corner in timing_session.CORNERS.values():
            for vt in timing_session.FLAVOURS:
                for name in timing_session.LIBRARY_SETS:
                    name = name.format(vt=vt, corner=corner)
                    self.write(str(library.relative_to(self.work) / name), seq_text if "_SEQ_" in name else liberty(FLOP))
        for name in timing_session.MACRO_LIBRARIES:
            (library / name).write_text("library (%s) {\n}\n" % name)
        return library

    def test_sessions_read_mended_seq_files(self):
        library = self.fake_kit(liberty(gate(), FLOP))
        with mock.patch.dict(os.environ, {"FLOW_HOME": str(self.work / "flow")}):
            files = [pathlib.Path(path) for path in timing_session.liberty_files("fast", self.out)]
        mended = [path for path in files if path.parent == self.out]
        self.assertEqual(sorted(path.name for path in mended),
                         sorted("asap7sc7p5t_SEQ_%sVT_FF_nldm_220123.lib" % vt for vt in timing_session.FLAVOURS))
        self.assertTrue(all(path.parent == library for path in files if path not in mended))
        self.assertEqual(len(files), 17)

    def test_sessions_stop_on_a_gate_without_the_condition(self):
        self.fake_kit(liberty(gate(condition="")))
        with mock.patch.dict(os.environ, {"FLOW_HOME": str(self.work / "flow")}):
            with self.assertRaises(timing_session.CheckError):
                timing_session.liberty_files("slow", self.out)

    @unittest.skipUnless(os.environ.get("FLOW_HOME"), "needs the ASAP7 platform")
    def test_kit_gates_are_mended_at_every_corner(self):
        for corner in timing_session.CORNERS:
            files = timing_session.liberty_files(corner, self.out)
            for path in files:
                if pathlib.Path(path).parent == self.out:
                    text = pathlib.Path(path).read_text()
                    self.assertNotRegex(text, timing_session.GATE_CONDITION)
                    self.assertIn("cell (ICGx1_ASAP7_75t_", text)
        self.assertEqual(len(list(self.out.glob("*_SEQ_*.lib"))), 9)


if __name__ == "__main__":
    unittest.main()
