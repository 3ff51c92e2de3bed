import pathlib
import subprocess
import sys
import tempfile
import unittest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "power_breakdown.py"
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"


class PowerBreakdown(unittest.TestCase):
    def run_on(self, text):
        with tempfile.NamedTemporaryFile("w", suffix=".tsv", delete=False) as table:
            table.write(text)
        self.addCleanup(pathlib.Path(table.name).unlink)
        return subprocess.run([sys.executable, str(SCRIPT), table.name, "--level", "lane"],
                              capture_output=True, text=True)

    def test_kinds_and_units(self):
        result = self.run_on(HEADER
                             + "u_fec_buffer.u_sram.u_macro\tfakeregfile_128x64\t1e-3\t0\t0\t1e-3\n"
                             + "u_elastic_fifo.entry[0][1]$_DFF_P_\tSDFHx1_ASAP7_75t_L\t1e-5\t1e-5\t0\t2e-5\n"
                             + "u_elastic_fifo.u_entry0_gate.u_cell\tICGx2_ASAP7_75t_L\t1e-6\t0\t0\t1e-6\n"
                             + "clkbuf_1_0__f_rx_clk\tBUFx12_ASAP7_75t_L\t3e-4\t0\t0\t3e-4\n"
                             + "_1234_\tNAND2xp5_ASAP7_75t_L\t1e-6\t1e-6\t0\t2e-6\n")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"memories +1\.00 mW")
        self.assertRegex(result.stdout, r"clock tree +0\.30 mW")
        self.assertRegex(result.stdout, r"u_elastic_fifo +1 flops +0\.02 mW")

    def test_unparsed_line_fails(self):
        result = self.run_on(HEADER + "u_a\tDFFHQNx1_ASAP7_75t_L\t1e-6\t0\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL", result.stdout)

    def test_missing_header_fails(self):
        result = self.run_on("u_a\tDFFHQNx1_ASAP7_75t_L\t1e-6\t0\t0\t1e-6\n")
        self.assertNotEqual(result.returncode, 0)

    def test_empty_table_fails(self):
        result = self.run_on(HEADER)
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
