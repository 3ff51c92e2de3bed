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
# Each memory clock pin against the mean of the registers that write its memory, at SS and FF
MEMORY_WINDOW = (-20.0, 5.0)
# The lane's FEC buffer is reported against the window without a limit, because the lane's
# tree is kept as it was built before the window was set.
MEMORY_WINDOW_GROUPS = ("top",)
PORT_CLOCKS = ("core_clk", "ring_clk")
# The lane's rxd capture flops share one leaf, at SS and FF alike
CAPTURE_FLOPS = 20
CAPTURE_SPREAD_LIMIT = 30.0
TREE_STAGE = "4_cts"
TREE_PORT_LIMIT = 30.0
LANE_VIEWS = {"slow": "build/lane/abstract/mpa_lane_slow.lib", "fast": "build/lane/abstract/mpa_lane_fast.lib"}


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
        elif kind == "memory" and len(fields) == 13:
            group, clock, pin, gate, arrival = fields[:5]
            memory = {"group": group, "clock": clock, "pin": pin, "gate": None if gate == "-" else gate,
                      "arrival": time(arrival, line)}
            for name, figures in (("writers", fields[5:9]), ("partners", fields[9:13])):
                memory[name] = count(figures[0], line)
                memory[name + "_mean"], memory[name + "_earliest"], memory[name + "_latest"] = [time(field, line) for field in figures[1:]]
                if memory[name] and None in (memory[name + "_mean"], memory[name + "_earliest"], memory[name + "_latest"]):
                    raise CheckError("unparsed report line: RECORD %s" % " ".join(line))
            memories.append(memory)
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


def split_ports(records):
    """The session's records without its port register records, and those as a list, or None
    where the session has no port register section."""
    kept = []
    ports = []
    total = None
    for kind, fields in records:
        line = [kind] + fields
        if kind == "port" and len(fields) == 5:
            group, clock, pin, late, early = fields
            if clock == "-":
                ports.append({"group": group, "clock": None, "pin": pin, "late": None, "early": None})
            else:
                ports.append({"group": group, "clock": clock, "pin": pin, "late": number(late, line), "early": number(early, line)})
        elif kind == "ports" and len(fields) == 1:
            total = count(fields[0], line)
        else:
            kept.append((kind, fields))
    if total is None:
        return kept, None
    if total != len(ports):
        raise CheckError("the port register section lists %d registers of %d" % (len(ports), total))
    return kept, ports


def split_captures(records):
    """The session's records without its rxd capture records, the flops as a list and the
    other ends of rxd paths, or None for both where the session has no capture section."""
    kept = []
    captures = []
    others = []
    total = None
    for kind, fields in records:
        line = [kind] + fields
        if kind == "capture" and len(fields) == 4:
            clock, pin, late, early = fields
            if clock == "-":
                captures.append({"clock": None, "pin": pin, "late": None, "early": None})
            else:
                captures.append({"clock": clock, "pin": pin, "late": number(late, line), "early": number(early, line)})
        elif kind == "capture_other" and len(fields) == 1:
            others.append(fields[0])
        elif kind == "captures" and len(fields) == 1:
            total = count(fields[0], line)
        else:
            kept.append((kind, fields))
    if total is None:
        return kept, None, None
    if total != len(captures):
        raise CheckError("the capture section lists %d flops of %d" % (len(captures), total))
    return kept, captures, others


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


def judge_memories(verdicts, level, memories, groups):
    """Each memory clock pin against the registers that write its memory, and as a note against
    every register that its memory exchanges data with."""
    low, high = MEMORY_WINDOW
    for group in groups:
        place = level if group in ("lane", "top") else "%s %s" % (level, group)
        for memory in sorted((memory for memory in memories if memory["group"] == group), key=lambda memory: memory["pin"]):
            arrival = memory["arrival"]
            if arrival is None:
                verdicts.error("%s memory clock pin %s: no clock arrives" % (place, memory["pin"]))
                continue
            if not memory["writers"]:
                verdicts.error("%s memory clock pin %s: no register writes its memory" % (place, memory["pin"]))
            else:
                offset = round(arrival - memory["writers_mean"], 2)
                text = ("%s %s memory clock pin %s at %.1f ps, %+.1f ps from the mean of the registers that write its "
                        "memory (%s, %+.1f to %+.1f)" % (place, memory["clock"], memory["pin"], arrival, offset,
                                                         counted(memory["writers"], "register"),
                                                         arrival - memory["writers_latest"], arrival - memory["writers_earliest"]))
                if group in MEMORY_WINDOW_GROUPS:
                    verdicts.judge(low <= offset <= high, text + " (limit %+.0f to %+.0f)" % MEMORY_WINDOW)
                else:
                    verdicts.note(text + " (no limit in the partition)")
            if memory["partners"]:
                verdicts.note("%s %s memory clock pin %s %+.1f ps from the mean of the registers that its memory "
                              "exchanges data with (%s, %+.1f to %+.1f) (no limit)"
                              % (place, memory["clock"], memory["pin"], arrival - memory["partners_mean"],
                                 counted(memory["partners"], "register"),
                                 arrival - memory["partners_latest"], arrival - memory["partners_earliest"]))


def judge_ports(verdicts, level, ports, judged, tree_stage):
    """Each clock's port registers about their mean, the late and early arrivals apart. The
    clocks in judged must have a group, which is held to its limit at the tree stage alone."""
    for port in ports:
        if port["clock"] is None:
            verdicts.error("%s port register %s: no single clock arrives" % (level, port["pin"]))
    clocks = sorted({port["clock"] for port in ports if port["clock"]})
    for clock in judged:
        if clock not in clocks:
            verdicts.error("%s %s port registers: none found" % (level, clock))
    for clock in clocks:
        members = [port for port in ports if port["clock"] == clock]
        means = {side: sum(port[side] for port in members) / len(members) for side in ("late", "early")}
        offsets = [(round(port[side] - means[side], 2), port["pin"], side) for port in members for side in ("late", "early")]
        worst, worst_pin, worst_side = max(offsets, key=lambda offset: abs(offset[0]))
        text = ("%s %s port registers: %d, mean %.1f ps late and %.1f ps early, worst %s %+.1f ps from the %s mean"
                % (level, clock, len(members), means["late"], means["early"], worst_pin, worst, worst_side))
        if clock not in judged:
            verdicts.note(text + " (no limit)")
        elif tree_stage:
            verdicts.judge(abs(worst) <= TREE_PORT_LIMIT, text + " (limit %.0f at the tree stage)" % TREE_PORT_LIMIT)
        else:
            verdicts.note(text + " (limit %.0f at the tree stage alone)" % TREE_PORT_LIMIT)


def judge_captures(verdicts, level, captures, others):
    """The spread of rx_clk's late arrival over the flops that sample rxd. A path from rxd that
    ends elsewhere, a flop without rx_clk or a count other than CAPTURE_FLOPS fails the item."""
    for pin in others:
        verdicts.error("%s rxd path ends at %s, which is not a flop" % (level, pin))
    for capture in captures:
        if capture["clock"] is None:
            verdicts.error("%s rxd capture flop %s: no clock arrives" % (level, capture["pin"]))
        elif capture["clock"] != "rx_clk":
            verdicts.error("%s rxd capture flop %s is clocked by %s" % (level, capture["pin"], capture["clock"]))
    clocked = [capture for capture in captures if capture["clock"] == "rx_clk"]
    if not clocked:
        verdicts.error("%s rx_clk capture flop spread: no arrival at any of %d flops" % (level, len(captures)))
        return
    earliest = min(clocked, key=lambda capture: capture["late"])
    latest = max(clocked, key=lambda capture: capture["late"])
    spread = round(latest["late"] - earliest["late"], 2)
    whole = len(clocked) == len(captures) == CAPTURE_FLOPS and not others
    verdicts.judge(whole and spread <= CAPTURE_SPREAD_LIMIT,
                   "%s rx_clk capture flop spread %.1f ps over %d flops (%d expected), %s at %.1f to %s at %.1f ps (limit %.0f)"
                   % (level, spread, len(clocked), CAPTURE_FLOPS, earliest["pin"], earliest["late"], latest["pin"],
                      latest["late"], CAPTURE_SPREAD_LIMIT))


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


def judge_session(verdicts, level, corner, records, estimate, tree_stage):
    """Judges the records of one session. The level is lane, flat or top. Insertion, skew, gates
    and partition clock pins are judged at the slow corner, memory clocks, port registers and the
    lane's capture flops at both."""
    label = "%s %s" % (level, corner)
    try:
        records, ports = split_ports(records)
        if ports is None and level != "flat":
            raise CheckError("no port register section")
        if level == "lane":
            records, captures, others = split_captures(records)
            if captures is None:
                raise CheckError("no rxd capture flop section")
        if level == "top":
            pins = session_pins(records)
        else:
            records, annotation = split_annotation(records)
            judge_annotation(verdicts, label, annotation, estimate)
            groups = ["lane"] if level == "lane" else ["top"] + LANES
            figures = session_clocks(records, groups)
    except CheckError as error:
        verdicts.error("%s: %s" % (label, error))
        return
    if level == "top":
        if corner == "slow":
            judge_pins(verdicts, label, pins)
        judge_ports(verdicts, label, ports, PORT_CLOCKS, tree_stage)
        return
    if corner == "slow":
        judge_flops(verdicts, label, figures["clocks"], figures["unclocked"], figures["examples"])
        judge_gates(verdicts, label, figures["gates"], figures["memories"], groups)
    judge_memories(verdicts, label, figures["memories"], groups)
    if level == "lane":
        judge_ports(verdicts, label, ports, (), tree_stage)
        judge_captures(verdicts, label, captures, others)


def main():
    parser = argparse.ArgumentParser()
    add_design_options(parser)
    parser.add_argument("--top-sdc", default="constraints/top/func.sdc")
    parser.add_argument("--lane-view", default=LANE_VIEWS["slow"], help="the partition's slow timing view, for the top level")
    parser.add_argument("--lane-fast-view", default=LANE_VIEWS["fast"], help="the partition's fast timing view")
    parser.add_argument("--stage", default="6_final",
                        help="the flow stage that the databases come from; at %s the port registers are judged" % TREE_STAGE)
    parser.add_argument("--levels", nargs="+", choices=("lane", "flat", "top"), default=["lane", "flat", "top"],
                        help="top reads the top with the partitions as macros, for their clock pins")
    parser.add_argument("--out", default="build/checks/clock_report")
    options = parser.parse_args()

    out = ROOT / options.out
    verdicts = Verdicts(options.estimate, out / "summary.txt")
    corners = ["slow", "fast"]
    if sorted(options.corners) != sorted(corners):
        verdicts.error("the clock report reads the slow and fast corners, since memory clocks and port registers "
                       "are judged at both")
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
        views = {"slow": options.lane_view, "fast": options.lane_fast_view}
        for level in options.levels:
            for corner in corners:
                libraries = liberty_files(corner)
                if level == "top":
                    if not variables["CHECK_TOP_SPEF"]:
                        raise CheckError("the partition clock pins can't be measured without the top's parasitics")
                    view = ROOT / views[corner]
                    if not view.is_file():
                        raise CheckError("no %s" % views[corner])
                    libraries.append(str(view))
                sdc = sdc_path(options.lane_sdc if level == "lane" else options.top_sdc)
                session = dict(variables, CHECK_DESIGN=level, CHECK_SDC=sdc, CHECK_LIBERTY=" ".join(libraries))
                sessions[(level, corner)] = (str(ROOT / "scripts" / "clock_report.tcl"), session,
                                             out / ("%s_%s.log" % (level, corner)))
    except CheckError as error:
        verdicts.error("clock report can't run: %s" % error)
        verdicts.finish()
    results = run_sessions(options.tool, options.jobs, sessions)

    for level in options.levels:
        for corner in corners:
            records = results.get((level, corner))
            if isinstance(records, CheckError) or records is None:
                verdicts.error("%s %s: %s" % (level, corner, records or "no session"))
                continue
            judge_session(verdicts, level, corner, records, options.estimate, options.stage == TREE_STAGE)
    verdicts.finish()


if __name__ == "__main__":
    main()
