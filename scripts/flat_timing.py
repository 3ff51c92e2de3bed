#!/usr/bin/env python3
import argparse

from timing_session import (ROOT, CheckError, Verdicts, add_design_options, design_inputs,
                            liberty_files, number, run_sessions, sdc_path)

MODES = {"func": "constraints/top/func.sdc", "shift": "constraints/top/shift.sdc"}
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
CATEGORIES = ["top"] + LANES + ["boundary"]
NAMES = {"top": "inside the top", "boundary": "across the boundary"}


def session_figures(records):
    """{(check, category): (worst, total, count, sram)} and {check: (worst, total)} from one session."""
    lanes = None
    slacks = {}
    totals = {}
    for kind, fields in records:
        line = [kind] + fields
        if kind == "instances":
            lanes = fields
        elif kind == "slack" and len(fields) == 6:
            check, category, worst, total, count, sram = fields
            worst = None if worst == "none" else number(worst, line)
            slacks[(check, category)] = (worst, number(total, line), int(number(count, line)), sram == "1")
        elif kind == "total" and len(fields) == 3:
            totals[fields[0]] = (number(fields[1], line), number(fields[2], line))
        else:
            raise CheckError("unparsed report line: RECORD %s" % " ".join(line))
    if lanes != LANES:
        raise CheckError("partition copies found: %s, expected %s" % (lanes, LANES))
    return slacks, totals


def judge_session(verdicts, mode, corner, records):
    slacks, totals = session_figures(records)
    for check in ("setup", "hold"):
        worst_all = None
        for category in CATEGORIES:
            if (check, category) not in slacks:
                verdicts.error("%s %s %s: no %s figure for %s" % (mode, corner, check, check, category))
                continue
            worst, total, count, sram = slacks[(check, category)]
            name = NAMES.get(category, "inside partition " + category)
            if worst is None:
                # A partition always holds constrained paths, so none means its constraints were lost.
                if category in LANES:
                    verdicts.error("%s %s %s %s: no constrained path" % (mode, corner, check, name))
                else:
                    verdicts.note("%s %s %s %s: no constrained path" % (mode, corner, check, name))
                continue
            worst_all = worst if worst_all is None else min(worst_all, worst)
            label = "WNS" if check == "setup" else "worst hold"
            text = "%s %s %s %s %.1f ps, TNS %.1f ps over %d endpoints" % (mode, corner, name, label, worst, total, count)
            if sram:
                text += ", worst path through a typical-only SRAM view"
            verdicts.judge(worst >= 0.0, text)
        if check not in totals:
            verdicts.error("%s %s: no whole-design %s figure" % (mode, corner, check))
            continue
        worst, total = totals[check]
        verdicts.judge(worst >= 0.0 and total >= 0.0,
                       "%s %s whole design %s WNS %.1f ps, TNS %.1f ps" % (mode, corner, check, worst, total))
        # Every path lies in one of the groups, so the groups' worst must be the design's.
        if worst_all is None or abs(worst_all - worst) > 0.05:
            verdicts.error("%s %s %s: the groups' worst slack %s differs from the design's %.2f ps" % (mode, corner, check, worst_all, worst))


def main():
    parser = argparse.ArgumentParser()
    add_design_options(parser)
    parser.add_argument("--modes", nargs="+", choices=sorted(MODES), default=["func", "shift"])
    parser.add_argument("--top-sdc", nargs="+", metavar="MODE=SDC", default=[],
                        help="another SDC for a mode than the project's")
    parser.add_argument("--out", default="build/checks/flat_timing")
    options = parser.parse_args()

    out = ROOT / options.out
    verdicts = Verdicts(options.estimate, out / "summary.txt")
    sessions = {}
    try:
        variables = design_inputs(options)
        constraints = dict(MODES)
        for item in options.top_sdc:
            mode, _, path = item.partition("=")
            constraints[mode] = path
        for mode in options.modes:
            sdc = sdc_path(constraints[mode])
            for corner in options.corners:
                session = dict(variables, CHECK_DESIGN="flat", CHECK_SDC=sdc,
                               CHECK_LIBERTY=" ".join(liberty_files(corner)),
                               CHECK_REPORT=str(out / ("%s_%s.paths" % (mode, corner))))
                sessions[(mode, corner)] = (str(ROOT / "scripts" / "flat_timing.tcl"), session,
                                            out / ("%s_%s.log" % (mode, corner)))
    except CheckError as error:
        verdicts.error("flat timing can't run: %s" % error)
        verdicts.finish()

    results = run_sessions(options.tool, options.jobs, sessions)
    for mode in options.modes:
        for corner in options.corners:
            records = results.get((mode, corner))
            if isinstance(records, CheckError) or records is None:
                verdicts.error("%s %s: %s" % (mode, corner, records or "no session"))
                continue
            try:
                judge_session(verdicts, mode, corner, records)
            except CheckError as error:
                verdicts.error("%s %s: %s" % (mode, corner, error))
    verdicts.finish()


if __name__ == "__main__":
    main()
