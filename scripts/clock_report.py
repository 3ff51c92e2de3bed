#!/usr/bin/env python3
import argparse

from timing_session import (ROOT, CheckError, Verdicts, add_design_options, design_inputs,
                            judge_annotation, liberty_files, number, run_sessions, sdc_path,
                            split_annotation)

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
INSERTION_LIMITS = {"rx_clk": 350.0, "core_clk": 595.0}
PARTITION_SKEW_LIMIT = 80.0
HIERARCHY_SKEW_LIMIT = 100.0


def session_clocks(records, expected):
    """{(group, clock): (count, last, last_pin, first, first_pin)} from one session's records."""
    groups = None
    clocks = {}
    unclocked = None
    examples = []
    for kind, fields in records:
        line = [kind] + fields
        if kind == "groups":
            groups = fields
        elif kind == "unclocked" and len(fields) == 1:
            examples.append(fields[0])
        elif kind == "unclocked_count" and len(fields) == 1:
            unclocked = int(number(fields[0], line))
        elif kind == "clock" and len(fields) == 7:
            group, clock, count, last, last_pin, first, first_pin = fields
            clocks[(group, clock)] = (int(number(count, line)), number(last, line), last_pin, number(first, line), first_pin)
        else:
            raise CheckError("unparsed report line: RECORD %s" % " ".join(line))
    if groups != expected:
        raise CheckError("register groups found: %s, expected %s" % (groups, expected))
    if unclocked is None:
        raise CheckError("no count of unclocked flops")
    return clocks, unclocked, examples


def insertion_limit(clock):
    for prefix, limit in INSERTION_LIMITS.items():
        if clock.startswith(prefix):
            return limit
    return None


def judge(verdicts, level, clocks, unclocked, examples):
    verdicts.judge(unclocked == 0, "%s every flop has a propagated clock: %d without%s"
                   % (level, unclocked, (" (" + ", ".join(examples[:3]) + ")") if examples else ""))
    names = sorted({clock for _, clock in clocks})
    for clock in names:
        members = {group: figures for (group, name), figures in clocks.items() if name == clock}
        count = sum(figures[0] for figures in members.values())
        last_group = max(members, key=lambda group: members[group][1])
        first_group = min(members, key=lambda group: members[group][3])
        _, last, last_pin, _, _ = members[last_group]
        _, _, _, first, first_pin = members[first_group]
        limit = insertion_limit(clock)
        text = "%s %s insertion %.1f ps at %s over %d flops" % (level, clock, last, last_pin, count)
        if limit is None:
            verdicts.note(text + " (no limit)")
        else:
            verdicts.judge(last <= limit, text + " (limit %.0f)" % limit)

        # Skew within each partition's own domain
        for group, (group_count, group_last, group_last_pin, group_first, group_first_pin) in sorted(members.items()):
            if group == "top":
                verdicts.note("%s %s skew among the top's own %d flops %.1f ps (no limit)" % (level, clock, group_count, group_last - group_first))
                continue
            place = level if group == "lane" else "%s %s" % (level, group)
            verdicts.judge(group_last - group_first <= PARTITION_SKEW_LIMIT,
                           "%s %s skew %.1f ps, %s to %s (limit %.0f)"
                           % (place, clock, group_last - group_first, group_first_pin, group_last_pin, PARTITION_SKEW_LIMIT))
        if clock == "core_clk" and len(members) > 1:
            verdicts.judge(last - first <= HIERARCHY_SKEW_LIMIT,
                           "%s core_clk skew across the hierarchy %.1f ps, %s to %s (limit %.0f)"
                           % (level, last - first, first_pin, last_pin, HIERARCHY_SKEW_LIMIT))


def main():
    parser = argparse.ArgumentParser()
    add_design_options(parser)
    parser.set_defaults(corners=["slow"])
    parser.add_argument("--top-sdc", default="constraints/top/func.sdc")
    parser.add_argument("--levels", nargs="+", choices=("lane", "flat"), default=["lane", "flat"])
    parser.add_argument("--out", default="build/checks/clock_report")
    options = parser.parse_args()

    out = ROOT / options.out
    verdicts = Verdicts(options.estimate, out / "summary.txt")
    sessions = {}
    if options.corners != ["slow"]:
        verdicts.error("the clock limits are judged at the slow corner alone")
        verdicts.finish()
    try:
        variables = design_inputs(options, flat="flat" in options.levels)
        if "flat" in options.levels and variables["CHECK_TOP_CLOCKS"] == "ideal":
            raise CheckError("the top has no clock tree, so insertion and skew across the hierarchy can't be measured")
        for level in options.levels:
            sdc = sdc_path(options.lane_sdc if level == "lane" else options.top_sdc)
            session = dict(variables, CHECK_DESIGN=level, CHECK_SDC=sdc, CHECK_LIBERTY=" ".join(liberty_files("slow")))
            sessions[level] = (str(ROOT / "scripts" / "clock_report.tcl"), session, out / ("%s_slow.log" % level))
    except CheckError as error:
        verdicts.error("clock report can't run: %s" % error)
        verdicts.finish()

    results = run_sessions(options.tool, options.jobs, sessions)
    for level in options.levels:
        records = results.get(level)
        if isinstance(records, CheckError) or records is None:
            verdicts.error("%s slow: %s" % (level, records or "no session"))
            continue
        records, annotation = split_annotation(records)
        judge_annotation(verdicts, level + " slow", annotation, options.estimate)
        try:
            clocks, unclocked, examples = session_clocks(records, ["lane"] if level == "lane" else ["top"] + LANES)
        except CheckError as error:
            verdicts.error("%s slow: %s" % (level, error))
            continue
        judge(verdicts, level + " slow", clocks, unclocked, examples)
    verdicts.finish()


if __name__ == "__main__":
    main()
