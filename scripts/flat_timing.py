#!/usr/bin/env python3
import argparse

from timing_session import (CORNERS, SIGNOFF_CORNERS, ROOT, CheckError, Verdicts, add_design_options, design_inputs,
                            judge_annotation, liberty_files, number, run_sessions, sdc_path,
                            split_annotation)

MODES = {"func": "constraints/top/func.sdc", "shift": "constraints/top/shift.sdc"}
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
CATEGORIES = ["top"] + LANES + ["boundary"]
NAMES = {"top": "inside the top", "boundary": "across the boundary"}
# Each copy's PHY capture register, as the lane netlist names it
RXD_PINS = "u_lane_capture.capture_word*/D"
RXD_BITS = 20


def session_figures(records):
    """Slack figures by (check, category), whole-design totals and the rxd capture details."""
    lanes = None
    slacks = {}
    totals = {}
    rxd_pins = {}
    rxd_paths = {}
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
        elif kind == "rxd_pins" and len(fields) == 2:
            rxd_pins[fields[0]] = int(number(fields[1], line))
        elif kind == "rxd_path" and len(fields) == 7:
            lane, side, start, start_arrival, end, arrival, required = fields
            rxd_paths[(lane, "setup" if side == "max" else "hold")] = (start, number(start_arrival, line), end)
        else:
            raise CheckError("unparsed report line: RECORD %s" % " ".join(line))
    if lanes != LANES:
        raise CheckError("partition copies found: %s, expected %s" % (lanes, LANES))
    return slacks, totals, rxd_pins, rxd_paths


def judge_rxd(verdicts, mode, corner, slacks, rxd_pins, rxd_paths):
    """Setup and hold at every copy's rxd capture flops, timed through both levels."""
    worst = {}
    for lane in LANES:
        if rxd_pins.get(lane) != RXD_BITS:
            verdicts.error("%s %s %s: %s rxd capture pins found, expected %d" % (mode, corner, lane, rxd_pins.get(lane, "no count of"), RXD_BITS))
            continue
        for check in ("setup", "hold"):
            figure = slacks.get((check, "rxd_" + lane))
            if figure is None or figure[0] is None:
                verdicts.error("%s %s %s rxd capture: no constrained %s path" % (mode, corner, lane, check))
                continue
            slack, total, count, _ = figure
            text = "%s %s %s rxd capture %s %.1f ps, TNS %.1f ps over %d endpoints" % (
                mode, corner, lane, "WNS" if check == "setup" else "worst hold", slack, total, count)
            if (lane, check) in rxd_paths:
                start, start_arrival, end = rxd_paths[(lane, check)]
                text += ", %s (launched at %.1f ps) to %s" % (start, start_arrival, end)
            verdicts.judge(slack >= 0.0, text)
            worst[check] = slack if check not in worst else min(worst[check], slack)
    return worst


def judge_session(verdicts, mode, corner, records, estimate):
    """Judges one session and gives its row of the summary table."""
    records, annotation = split_annotation(records)
    judge_annotation(verdicts, "%s %s" % (mode, corner), annotation, estimate)
    slacks, totals, rxd_pins, rxd_paths = session_figures(records)
    row = {}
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
        row[check] = (worst, total)
        verdicts.judge(worst >= 0.0 and total >= 0.0,
                       "%s %s whole design %s WNS %.1f ps, TNS %.1f ps" % (mode, corner, check, worst, total))
        # Every path lies in one of the groups, so the groups' worst must be the design's.
        if worst_all is None or abs(worst_all - worst) > 0.05:
            verdicts.error("%s %s %s: the groups' worst slack %s differs from the design's %.2f ps" % (mode, corner, check, worst_all, worst))
    row["rxd"] = judge_rxd(verdicts, mode, corner, slacks, rxd_pins, rxd_paths)
    return row


def summary_table(rows):
    lines = ["%-6s %-5s %12s %12s %12s %12s %12s %12s" % ("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
                                                            "rxd setup", "rxd hold")]
    for (mode, corner), row in rows:
        figures = []
        for check in ("setup", "hold"):
            figures += ["%.1f" % value for value in row[check]] if check in row else ["none", "none"]
        figures += ["%.1f" % row["rxd"][check] if check in row["rxd"] else "none" for check in ("setup", "hold")]
        lines.append("%-6s %-5s %12s %12s %12s %12s %12s %12s" % ((mode, CORNERS[corner]) + tuple(figures)))
    return lines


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
                session = dict(variables, CHECK_DESIGN="flat", CHECK_SDC=sdc, CHECK_RXD_PINS=RXD_PINS,
                               CHECK_LIBERTY=" ".join(liberty_files(corner)),
                               CHECK_REPORT=str(out / ("%s_%s.paths" % (mode, corner))))
                sessions[(mode, corner)] = (str(ROOT / "scripts" / "flat_timing.tcl"), session,
                                            out / ("%s_%s.log" % (mode, corner)))
    except CheckError as error:
        verdicts.error("flat timing can't run: %s" % error)
        verdicts.finish()

    results = run_sessions(options.tool, options.jobs, sessions)
    rows = []
    for mode in options.modes:
        for corner in options.corners:
            records = results.get((mode, corner))
            if isinstance(records, CheckError) or records is None:
                verdicts.error("%s %s: %s" % (mode, corner, records or "no session"))
                continue
            try:
                rows.append(((mode, corner), judge_session(verdicts, mode, corner, records, options.estimate)))
            except CheckError as error:
                verdicts.error("%s %s: %s" % (mode, corner, error))

    # Both modes at both corners, or the check is incomplete
    for mode in MODES:
        for corner in SIGNOFF_CORNERS:
            if mode not in options.modes or corner not in options.corners:
                verdicts.error("%s %s: not timed" % (mode, CORNERS[corner]))
    for line in summary_table(rows):
        verdicts.note(line)
    verdicts.finish()


if __name__ == "__main__":
    main()
