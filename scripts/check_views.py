#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess

from timing_session import CORNERS, ROOT, CheckError, Verdicts, liberty_files

MODES = ("func", "shift")
# Every warning or error that sta prints after the kit's Liberty is read
FINDING = re.compile(r"^(Warning|Error)\b")
RECORD = re.compile(r"^RECORD (\S+)(?: (.*))?$")
SHOWN = 10


def view_files(options):
    """Gives the delivered files that the sessions read, after checking that every view is there."""
    views = ROOT / options.views
    design = options.design
    names = [design + ".v", design + ".gds", design + ".lef"]
    names += ["%s_%s.lib" % (design, corner) for corner in options.corners]
    names += ["%s_%s.spef" % (design, corner) for corner in options.corners]
    names += ["%s_%s.sdc" % (design, mode) for mode in options.modes]
    paths = [views / name for name in names]
    macros = {}
    for item in options.macro:
        name, _, folder = item.partition("=")
        if not name or not folder:
            raise CheckError("--macro takes NAME=FOLDER, not %s" % item)
        macros[name] = ROOT / folder
        paths += [macros[name] / ("%s_%s.lib" % (name, corner)) for corner in options.corners]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise CheckError("no %s" % ", ".join(missing))
    if shutil.which(options.tool) is None:
        raise CheckError("%s is not installed" % options.tool)
    return views, macros


def run_session(tool, variables, log):
    environment = dict(os.environ)
    environment.update(variables)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        result = subprocess.run([tool, "-no_init", "-exit", str(ROOT / "scripts" / "check_views.tcl")],
                                cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT, text=True)
    return result.returncode, log.read_text()


def judge_session(returncode, text):
    """Gives the session's design figures and its findings, or raises when it can't be judged."""
    findings = []
    design = None
    inside_check = False
    ended = False
    for line in text.splitlines():
        if line.startswith("RECORD"):
            match = RECORD.match(line)
            fields = (match.group(2) or "").split() if match else []
            if not match:
                raise CheckError("unparsed report line: %s" % line)
            kind = match.group(1)
            if kind == "design" and len(fields) == 3 and all(field.isdigit() for field in fields):
                design = [int(field) for field in fields]
            elif kind == "check" and fields == ["begin"]:
                inside_check = True
            elif kind == "check" and fields == ["end"]:
                inside_check = False
            elif kind == "end" and not fields:
                ended = True
            elif kind != "libraries":
                raise CheckError("unparsed report line: %s" % line)
        elif FINDING.match(line) or (inside_check and line.strip()):
            findings.append(line.strip())
    if returncode != 0:
        raise CheckError("sta ended with code %d: %s" % (returncode, findings[-1] if findings else "no message"))
    if not ended:
        raise CheckError("the session ended before its last record")
    if design is None:
        raise CheckError("no design record")
    return design, findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the level's module, which names its views")
    parser.add_argument("--views", required=True, help="the folder of the level's delivered views")
    parser.add_argument("--macro", action="append", default=[], metavar="NAME=FOLDER",
                        help="a hardened block inside the level, timed by FOLDER/NAME_CORNER.lib")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["slow", "typical", "fast"])
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tool", default="sta")
    parser.add_argument("--out", default="build/checks/views")
    options = parser.parse_args()

    out = ROOT / options.out
    verdicts = Verdicts(None, out / "summary.txt")
    sessions = {}
    try:
        views, macros = view_files(options)
        for corner in options.corners:
            libraries = liberty_files(corner)
            libraries += [str(folder / ("%s_%s.lib" % (name, corner))) for name, folder in macros.items()]
            for mode in options.modes:
                design = options.design
                sessions[(mode, corner)] = {
                    "CHECK_LIBERTY": " ".join(libraries),
                    "CHECK_DESIGN": design,
                    "CHECK_NETLIST": str(views / (design + ".v")),
                    "CHECK_SPEF": str(views / ("%s_%s.spef" % (design, corner))),
                    "CHECK_SDC": str(views / ("%s_%s.sdc" % (design, mode))),
                    "CHECK_OWN_LIBERTY": str(views / ("%s_%s.lib" % (design, corner))),
                }
    except CheckError as error:
        verdicts.error("%s views check can't run: %s" % (options.design, error))
        verdicts.finish()

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {key: pool.submit(run_session, options.tool, variables, out / ("%s_%s.log" % key))
                   for key, variables in sessions.items()}
    for mode in options.modes:
        for corner in options.corners:
            label = "%s %s %s" % (options.design, mode, corner)
            try:
                (cells, ports, clocks), findings = judge_session(*futures[(mode, corner)].result())
            except CheckError as error:
                verdicts.error("%s: %s" % (label, error))
                continue
            if cells == 0 or clocks == 0:
                findings.append("%d cells and %d clocks after linking and reading the constraints" % (cells, clocks))
            verdicts.judge(not findings, "%s: %d cells, %d ports, %d clocks, %d lines of warnings (unmatched objects, "
                           "unconstrained endpoints and others)" % (label, cells, ports, clocks, len(findings)))
            for finding in findings[:SHOWN]:
                verdicts.note(finding)
            if len(findings) > SHOWN:
                verdicts.note("and %d more in %s" % (len(findings) - SHOWN, out / ("%s_%s.log" % (mode, corner))))
    verdicts.finish()


if __name__ == "__main__":
    main()
