#!/usr/bin/env python3
import argparse

from timing_session import (ROOT, CheckError, Verdicts, add_design_options, design_inputs,
                            judge_annotation, liberty_files, number, run_sessions, sdc_path,
                            split_annotation)

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
PARTITION_CLOCKS = ["rx_clk", "core_clk", "ring_clk"]
INSERTION_LIMITS = {"rx_clk": 350.0, "core_clk": 595.0}
PARTITION_SKEW_LIMIT = 80.0
HIERARCHY_SKEW_LIMIT = 100.0
PARTITION_PIN_SLEW_LIMIT = 60.0
GATE_SUBTREE_LIMIT = 75.0
# Memory clock gates: the FEC buffer's two ports in a lane, and at the top the eight trace
# banks' one port and the four histogram files' two
MEMORY_GATES = {"lane": 2, "top": 16}
LANE_VIEW = "build/lane/abstract/mpa_lane_slow.lib"


def time(text, line):
    return None if text == "-" else number(text, line)


def count(text, line):
    value = number(text, line)
    if value != int(value) or value < 0:
        raise CheckError("unparsed report line: %s" % " ".join(line))
    return int(value)


def session_clocks(records, expected):
    """Flops, gates and memory clock pins of a lane or flat session, as a dict of sections."""
    groups = None
    clocks = {}
    unclocked = None
    examples = []
    gates = []
    gate_total = None
    memories = []
    memory_total = None
    for kind, fields in records:
        line = [kind] + fields
        if kind == "groups":
            groups = fields
        elif kind == "unclocked" and len(fields) == 1:
            examples.append(fields[0])
        elif kind == "unclocked_count" and len(fields) == 1:
            unclocked = count(fields[0], line)
        elif kind == "clock" and len(fields) == 8:
            group, clock, flops, gated, last, last_pin, first, first_pin = fields
            clocks[(group, clock)] = (count(flops, line), count(gated, line), number(last, line), last_pin,
                                      number(first, line), first_pin)
        elif kind == "gate" and len(fields) == 12:
            group, clock, name, cell, start, last, last_pin = fields[:7]
            flops, memory_pins, others, buffers, unclocked_sinks = [count(field, line) for field in fields[7:]]
            gates.append({"group": group, "clock": clock, "name": name, "cell": cell, "input": time(start, line),
                          "last": time(last, line), "last_pin": last_pin, "flops": flops, "memories": memory_pins,
                          "others": others, "buffers": buffers, "unclocked": unclocked_sinks})
        elif kind == "gates" and len(fields) == 1:
            gate_total = count(fields[0], line)
        elif kind == "memory" and len(fields) == 9:
            group, clock, pin, gate, arrival, registers, mean, earliest, latest = fields
            memories.append({"group": group, "clock": clock, "pin": pin, "gate": None if gate == "-" else gate,
                             "arrival": time(arrival, line), "registers": count(registers, line),
                             "mean": time(mean, line), "earliest": time(earliest, line), "latest": time(latest, line)})
        elif kind == "memories" and len(fields) == 1:
            memory_total = count(fields[0], line)
        else:
            raise CheckError("unparsed report line: RECORD %s" % " ".join(line))
    if groups != expected:
        raise CheckError("register groups found: %s, expected %s" % (groups, expected))
    if unclocked is None:
        raise CheckError("no count of unclocked flops")
    if gate_total is None:
        raise CheckError("no clock gate section")
    if gate_total != len(gates):
        raise CheckError("the gate section lists %d gates of %d" % (len(gates), gate_total))
    if memory_total is None:
        raise CheckError("no memory clock pin section")
    if memory_total != len(memories):
        raise CheckError("the memory section lists %d clock pins of %d" % (len(memories), memory_total))
    return {"clocks": clocks, "unclocked": unclocked, "examples": examples, "gates": gates, "memories": memories}


def session_pins(records):
    """{pin: (slew, wire capacitance)} of the partition clock pins from a top session."""
    pins = {}
    total = None
    for kind, fields in records:
        line = [kind] + fields
        if kind == "pin" and len(fields) == 3:
            pins[fields[0]] = (number(fields[1], line), number(fields[2], line))
        elif kind == "pins" and len(fields) == 1:
            total = count(fields[0], line)
        else:
            raise CheckError("unparsed report line: RECORD %s" % " ".join(line))
    if total is None:
        raise CheckError("no partition clock pin section")
    if total != len(pins):
        raise CheckError("the pin section lists %d partition clock pins of %d" % (len(pins), total))
    return pins


def insertion_limit(clock):
    for prefix, limit in INSERTION_LIMITS.items():
        if clock.startswith(prefix):
            return limit
    return None


def judge_flops(verdicts, level, clocks, unclocked, examples):
    verdicts.judge(unclocked == 0, "%s every flop has a propagated clock: %d without%s"
                   % (level, unclocked, (" (" + ", ".join(examples[:3]) + ")") if examples else ""))
    names = sorted({clock for _, clock in clocks})
    for clock in names:
        members = {group: figures for (group, name), figures in clocks.items() if name == clock}
        flops = sum(figures[0] for figures in members.values())
        gated = sum(figures[1] for figures in members.values())
        last_group = max(members, key=lambda group: members[group][2])
        first_group = min(members, key=lambda group: members[group][4])
        last, last_pin = members[last_group][2:4]
        first, first_pin = members[first_group][4:6]
        limit = insertion_limit(clock)
        text = "%s %s insertion %.1f ps at %s over %d flops, %d behind gates" % (level, clock, last, last_pin, flops, gated)
        if limit is None:
            verdicts.note(text + " (no limit)")
        else:
            verdicts.judge(last <= limit, text + " (limit %.0f)" % limit)

        # Skew within each partition's own domain
        for group, (group_flops, _, group_last, group_last_pin, group_first, group_first_pin) in sorted(members.items()):
            if group == "top":
                verdicts.note("%s %s skew among the top's own %d flops %.1f ps (no limit)" % (level, clock, group_flops, group_last - group_first))
                continue
            place = level if group == "lane" else "%s %s" % (level, group)
            verdicts.judge(group_last - group_first <= PARTITION_SKEW_LIMIT,
                           "%s %s skew %.1f ps, %s to %s (limit %.0f)"
                           % (place, clock, group_last - group_first, group_first_pin, group_last_pin, PARTITION_SKEW_LIMIT))
        if clock == "core_clk" and len(members) > 1:
            verdicts.judge(last - first <= HIERARCHY_SKEW_LIMIT,
                           "%s core_clk skew across the hierarchy %.1f ps, %s to %s (limit %.0f)"
                           % (level, last - first, first_pin, last_pin, HIERARCHY_SKEW_LIMIT))


def subtree(gate):
    """A gate's subtree delay, or None where no clock reaches it or its loads."""
    if gate["input"] is None or gate["last"] is None or gate["unclocked"]:
        return None
    return gate["last"] - gate["input"]


def counted(number, name):
    return "%d %s%s" % (number, name, "" if number == 1 else "s")


def gate_text(gate):
    return "%s, %s and %s through %s" % (counted(gate["flops"], "flop"), counted(gate["memories"], "memory pin"),
                                         counted(gate["others"], "other load"), counted(gate["buffers"], "buffer"))


def judge_gates(verdicts, level, gates, memories, groups):
    """Each gate of the level's own group on its own line, and the worst of each partition copy."""
    for group in groups:
        place = level if group in ("lane", "top") else "%s %s" % (level, group)
        members = sorted((gate for gate in gates if gate["group"] == group), key=lambda gate: gate["name"])
        for gate in members:
            delay = subtree(gate)
            if delay is None:
                verdicts.error("%s gate %s: %s" % (place, gate["name"],
                               "no clock arrives at its input" if gate["input"] is None
                               else "no clock arrives at %d of its loads" % gate["unclocked"] if gate["unclocked"]
                               else "it drives no load"))
        measured = [gate for gate in members if subtree(gate) is not None]
        if group in ("lane", "top"):
            for gate in measured:
                verdicts.judge(subtree(gate) <= GATE_SUBTREE_LIMIT,
                               "%s %s gate %s subtree %.1f ps to %s over %s (limit %.0f)"
                               % (place, gate["clock"], gate["name"], subtree(gate), gate["last_pin"], gate_text(gate),
                                  GATE_SUBTREE_LIMIT))
        elif measured:
            worst = max(measured, key=subtree)
            verdicts.judge(subtree(worst) <= GATE_SUBTREE_LIMIT,
                           "%s gate subtrees: worst %.1f ps, %s to %s, over %d gates (limit %.0f)"
                           % (place, subtree(worst), worst["name"], worst["last_pin"], len(members), GATE_SUBTREE_LIMIT))

        # Memory clock gates
        memory_gates = [gate for gate in members if gate["memories"]]
        expected = MEMORY_GATES["top" if group == "top" else "lane"]
        verdicts.judge(len(memory_gates) >= expected, "%s memory clock gates: %d of %d gates (at least %d)"
                       % (place, len(memory_gates), len(members), expected))
        pins = [memory for memory in memories if memory["group"] == group]
        ungated = [memory["pin"] for memory in pins if memory["gate"] is None]
        verdicts.judge(not ungated, "%s every memory clock pin is behind a gate: %d of %d without%s"
                       % (place, len(ungated), len(pins), (" (" + ", ".join(ungated[:3]) + ")") if ungated else ""))
        for memory in pins:
            if memory["gate"] is None:
                continue
            if memory["arrival"] is None:
                verdicts.error("%s memory clock pin %s: no clock arrives" % (place, memory["pin"]))
            elif not memory["registers"]:
                verdicts.error("%s memory clock pin %s behind %s: no register exchanges data with its memory"
                               % (place, memory["pin"], memory["gate"]))
            else:
                arrival = memory["arrival"]
                verdicts.note("%s %s memory clock pin %s at %.1f ps, %+.1f ps from the mean of the %d registers "
                              "that its memory exchanges data with (%+.1f to %+.1f) (no limit)"
                              % (place, memory["clock"], memory["pin"], arrival, arrival - memory["mean"], memory["registers"],
                                 arrival - memory["latest"], arrival - memory["earliest"]))


def judge_pins(verdicts, level, pins):
    expected = ["%s/%s" % (lane, clock) for lane in LANES for clock in PARTITION_CLOCKS]
    missing = [pin for pin in expected if pin not in pins]
    verdicts.judge(not missing and len(pins) == len(expected), "%s partition clock pins: %d found, %d expected%s"
                   % (level, len(pins), len(expected), (" (" + ", ".join(missing[:3]) + " missing)") if missing else ""))
    for pin in sorted(pins):
        slew, wire = pins[pin]
        if wire <= 0.0:
            verdicts.error("%s %s: its net has no parasitics" % (level, pin))
            continue
        verdicts.judge(slew <= PARTITION_PIN_SLEW_LIMIT, "%s %s transition %.1f ps on %.1f fF of wire (limit %.0f)"
                       % (level, pin, slew, wire, PARTITION_PIN_SLEW_LIMIT))


def judge_session(verdicts, level, records, estimate):
    """Judges the records of one session at the slow corner. The level is lane, flat or top."""
    label = level + " slow"
    try:
        if level == "top":
            judge_pins(verdicts, label, session_pins(records))
            return
        records, annotation = split_annotation(records)
        judge_annotation(verdicts, label, annotation, estimate)
        groups = ["lane"] if level == "lane" else ["top"] + LANES
        figures = session_clocks(records, groups)
    except CheckError as error:
        verdicts.error("%s: %s" % (label, error))
        return
    judge_flops(verdicts, label, figures["clocks"], figures["unclocked"], figures["examples"])
    judge_gates(verdicts, label, figures["gates"], figures["memories"], groups)


def main():
    parser = argparse.ArgumentParser()
    add_design_options(parser)
    parser.set_defaults(corners=["slow"])
    parser.add_argument("--top-sdc", default="constraints/top/func.sdc")
    parser.add_argument("--lane-view", default=LANE_VIEW, help="the partition's slow timing view, for the top level")
    parser.add_argument("--levels", nargs="+", choices=("lane", "flat", "top"), default=["lane", "flat", "top"],
                        help="top reads the top with the partitions as macros, for their clock pins")
    parser.add_argument("--out", default="build/checks/clock_report")
    options = parser.parse_args()

    out = ROOT / options.out
    verdicts = Verdicts(options.estimate, out / "summary.txt")
    if options.corners != ["slow"]:
        verdicts.error("the clock limits are judged at the slow corner alone")
        verdicts.finish()
    for level in ("flat", "top"):
        if level not in options.levels:
            verdicts.note("%s level not read" % level)

    sessions = {}
    try:
        variables = design_inputs(options, flat=bool({"flat", "top"} & set(options.levels)))
        if {"flat", "top"} & set(options.levels) and variables["CHECK_TOP_CLOCKS"] == "ideal":
            raise CheckError("the top has no clock tree, so insertion and skew across the hierarchy and the "
                             "partition clock pins can't be measured")
        for level in options.levels:
            libraries = liberty_files("slow")
            if level == "top":
                if not variables["CHECK_TOP_SPEF"]:
                    raise CheckError("the partition clock pins can't be measured without the top's parasitics")
                view = ROOT / options.lane_view
                if not view.is_file():
                    raise CheckError("no %s" % options.lane_view)
                libraries.append(str(view))
            sdc = sdc_path(options.lane_sdc if level == "lane" else options.top_sdc)
            session = dict(variables, CHECK_DESIGN=level, CHECK_SDC=sdc, CHECK_LIBERTY=" ".join(libraries))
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
        judge_session(verdicts, level, records, options.estimate)
    verdicts.finish()


if __name__ == "__main__":
    main()
