#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
WRAPPER = ROOT / "tests" / "formal" / "solver_one_error.sv"

# The surviving mutant holds the one_error register of fec_solver at 1. The register is read in
# one expression only, so the mutant is that expression with one_error read as 1.
CORRECTED = re.compile(r"^(\s*)assign corrected = (.*\bone_error\b.*);$", re.MULTILINE)
OWN_LINES = [
    re.compile(r"^\s*logic one_error;$"),
    re.compile(r"^\s*one_error <= .*;$"),
    re.compile(r"^\s*assign corrected = .*;$"),
]

# CLOCK GATES
# With test_enable low the gate's latch is transparent only while clk is low, so gated_clk rises at
# exactly those rising edges of clk before which enable was high. A flop on gated_clk is then an
# enabled flop on clk, and the proof reads each gate as that enable, with every flop on clk. The
# argument holds only for this gate model, so any other text of mpa_clock_gate stops the proof.
GATE_MODEL = """
module mpa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
`ifdef MPA_ICG_CELL
  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );
`else
  logic open;
  always_latch begin
    if (!clk) begin
      open = enable || test_enable;
    end
  end
  assign gated_clk = clk && open;
`endif
endmodule
"""
GATE = re.compile(r"^([ \t]*)mpa_clock_gate\s+(\w+)\s*\(\s*\n"
                  r"\s*\.clk\s*\((\w+)\),\s*\n"
                  r"\s*\.enable\s*\((.+)\),\s*\n"
                  r"\s*\.test_enable\s*\((\w+)\),\s*\n"
                  r"\s*\.gated_clk\s*\((\w+)\)\s*\n"
                  r"\s*\);$", re.MULTILINE)
SOLVER_CLOCK = "clk"
SOLVER_TEST_ENABLE = "test_enable"

EXPOSED = ["busy", "step", "at_products", "at_select", "at_locator", "at_chien_load", "chien_active",
           "at_value_numerator", "at_value_quotient", "at_values", "check_active", "check_index", "at_done"]
EXPOSED_CODEWORD = ["two_errors", "one_error", "first_syndrome_zero", "corrected", "corrected_mutant", "value1"]


def fail(message):
    print("mutant_proof: FAIL %s" % message)
    sys.exit(1)


def checked_solver(text):
    readers = [line for line in text.splitlines()
               if re.search(r"\bone_error\b", line) and not any(rule.match(line) for rule in OWN_LINES)]
    if readers:
        fail("one_error is also read in: %s" % readers[0].strip())
    matches = CORRECTED.findall(text)
    if len(matches) != 1:
        fail("found %d assignments of corrected that read one_error, expected 1" % len(matches))
    indent, expression = matches[0]
    mutant = re.sub(r"\bone_error\b", "1'b1", expression)
    addition = "\n%slogic corrected_mutant;\n%sassign corrected_mutant = %s;" % (indent, indent, mutant)
    return CORRECTED.sub(lambda match: match.group(0) + addition, text, count=1)


def bare_text(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    return re.sub(r"\s+", "", text)


def checked_gate(text):
    if bare_text(text) != bare_text(GATE_MODEL):
        fail("mpa_clock_gate is not the latch gate that the enable model stands for")


def enabled_solver(text):
    gates = GATE.findall(text)
    if len(gates) != len(re.findall(r"\bmpa_clock_gate\b", text)):
        fail("found %d mpa_clock_gate instances in the expected form, of %d"
             % (len(gates), len(re.findall(r"\bmpa_clock_gate\b", text))))
    if not gates:
        fail("found no mpa_clock_gate instance in fec_solver")

    # Gate to enable wire
    for _, instance, clock, _, test_enable, gated in gates:
        if clock != SOLVER_CLOCK or test_enable != SOLVER_TEST_ENABLE:
            fail("%s is not on %s with %s" % (instance, SOLVER_CLOCK, SOLVER_TEST_ENABLE))
        name = instance + "_enable"
        if re.search(r"\b%s\b" % name, text):
            fail("%s is already a name in fec_solver" % name)
        declarations = re.findall(r"^\s*logic\s+%s;$" % gated, text, re.MULTILINE)
        headers = re.findall(r"^\s*always_ff @\(posedge %s\) begin$" % gated, text, re.MULTILINE)
        uses = len(re.findall(r"\b%s\b" % gated, text))
        if len(declarations) != 1 or not headers or uses != 2 + len(headers):
            fail("%s is used other than as one gated clock of always_ff blocks" % gated)
        text = re.sub(r"^[ \t]*logic\s+%s;\n" % gated, "", text, count=1, flags=re.MULTILINE)
        text = re.sub(r"^([ \t]*)always_ff @\(posedge %s\) begin$" % gated,
                      lambda match: "%salways_ff @(posedge %s) if (%s) begin" % (match.group(1), clock, name),
                      text, flags=re.MULTILINE)
    text = GATE.sub(lambda match: "%slogic %s_enable;\n%sassign %s_enable = %s;"
                    % (match.group(1), match.group(2), match.group(1), match.group(2), match.group(4)), text)

    # One clock left
    clocks = set(re.findall(r"\b(?:posedge|negedge)\s+(\w+)", text))
    if clocks != {SOLVER_CLOCK} or re.search(r"\b(?:negedge|always_latch)\b", text):
        fail("fec_solver keeps another clock or a latch after the gates are read as enables: %s"
             % ", ".join(sorted(clocks)))
    return text, len(gates)


def sby_file(root, solver):
    pattern = "fec_solver/w:g_codeword?[01]?.%s"
    script = [
        "read_slang --top fec_solver --ignore-assertions --compat vcs mpa_gf_pkg.sv mpa_pkg.sv %s" % solver.name,
        "proc",
        "expose " + " ".join("fec_solver/w:%s" % name for name in EXPOSED),
        "expose " + " ".join(pattern % name for name in EXPOSED_CODEWORD),
        "memory_map",
        "expose " + pattern % "syndrome?0?",
        "opt_clean",
        "read_verilog -formal -sv %s" % WRAPPER.name,
        "prep -top solver_one_error",
    ]
    files = [root / "rtl" / "mpa_gf_pkg.sv", root / "rtl" / "mpa_pkg.sv", solver, WRAPPER]
    lines = ["[options]", "mode prove", "depth 2", "", "[engines]", "smtbmc yices", "", "[script]"]
    lines += script + ["", "[files]"] + [str(path) for path in files]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=pathlib.Path, default=ROOT, help="folder that holds rtl/")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "mutants" / "solver_one_error")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    options.out = options.out.resolve()

    for tool in ("sby", "yosys", "yices-smt2"):
        if shutil.which(tool) is None:
            fail("no %s on PATH" % tool)
    source = options.root / "rtl" / "fec_solver.sv"
    if not source.is_file():
        fail("no %s" % source)

    if options.out.exists():
        shutil.rmtree(options.out)
    options.out.mkdir(parents=True)
    solver = options.out / "fec_solver_checked.sv"
    gate = options.root / "rtl" / "mpa_clock_gate.sv"
    if not gate.is_file():
        fail("no %s" % gate)
    checked_gate(gate.read_text())
    enabled, gates = enabled_solver(source.read_text())
    solver.write_text(checked_solver(enabled))
    config = options.out / "solver_one_error.sby"
    config.write_text(sby_file(options.root.resolve(), solver))

    try:
        proof = subprocess.run(["sby", "-f", str(config)], cwd=options.out, capture_output=True, text=True,
                               timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail("sby ran past %d s" % options.timeout)
    log = proof.stdout + proof.stderr
    (options.out / "sby.log").write_text(log)

    proved = "successful proof by k-induction" in log and "DONE (PASS" in log
    if proof.returncode != 0 or not proved:
        failed = [line.split("summary:")[-1].strip() for line in log.splitlines() if "failed assertion" in line]
        errors = [line.split("ERROR:")[-1].strip() for line in log.splitlines() if "ERROR:" in line]
        reason = failed[:2] or errors[:2] or ["sby exited with %d" % proof.returncode]
        fail("one_error stuck at 1 not shown equivalent (sby.log): %s" % "; ".join(reason))
    print("mutant_proof: PASS fec_solver with one_error stuck at 1 gives the same outputs, by 2-step induction "
          "over every input sequence that keeps the solver's input rule, with its %d clock gate instances read as "
          "enables (test_enable low)" % gates)


if __name__ == "__main__":
    main()
