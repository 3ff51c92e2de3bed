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
    solver.write_text(checked_solver(source.read_text()))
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
          "over every input sequence that keeps the solver's input rule")


if __name__ == "__main__":
    main()
