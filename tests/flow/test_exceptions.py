import pathlib
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import exceptions  # noqa: E402


class ExceptionReasons(unittest.TestCase):
    def parse(self, text):
        with tempfile.TemporaryDirectory(dir=ROOT / "build") as folder:
            sdc = pathlib.Path(folder) / "func.sdc"
            sdc.write_text(text)
            found = []
            exceptions.read_sdc("lane", "func", sdc, found, set())
            return found

    def test_reason_above_is_taken(self):
        found = self.parse("# CROSSINGS\n# The pointer is Gray coded.\nset_max_delay 700 -to [get_pins a/D]\n")
        self.assertEqual(found[0].reason, "The pointer is Gray coded.")

    def test_section_label_is_no_reason(self):
        found = self.parse("# CROSSINGS\nset_false_path -hold -to [get_pins a/D]\n")
        self.assertEqual(found[0].reason, "")

    def test_blank_line_ends_the_reason(self):
        found = self.parse("# Gray coded.\n\nset_false_path -hold \\\n  -to [get_pins a/D]\n")
        self.assertEqual(len(found), 1)
        self.assertEqual(found[0].reason, "")
        self.assertIn("-to [get_pins a/D]", found[0].command)


if __name__ == "__main__":
    unittest.main()
