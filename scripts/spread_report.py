#!/usr/bin/env python3
import argparse

from timing_session import (ROOT, CheckError, Verdicts, add_design_options, design_inputs,
                            liberty_files, number, run_sessions, sdc_path)

# Gray buses by their first synchronizer stage, with their width in bits
BUSES = {
    "u_elastic_fifo.u_sync_wr_gray": 6,
    "u_elastic_fifo.u_sync_rd_gray": 6,
    "u_event_fifo.u_sync_wr_gray": 4,
    "u_event_fifo.u_sync_rd_gray": 4,
}
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
BIT_LIMIT = 700.0
SPREAD_LIMIT = 200.0
BIT_FIELDS = ("launch", "launch_clock", "capture_clock", "data_late", "data_early",
              "launch_late", "launch_early", "capture_late", "capture_early")


def session_bits(records, expected):
    """{(placement, bus): {index: bit}} and problems found, from one session's records."""
    placements = None
    found = {}
    problems = []
    for kind, fields in records:
        line = [kind] + fields
        if kind == "placements":
            placements = fields
        elif kind == "bus" and len(fields) == 3:
            found.setdefault((fields[0], fields[1]), {})
            if int(number(fields[2], line)) != BUSES.get(fields[1]):
                problems.append("%s %s has %s first-stage flops, expected %s" % (fields[0], fields[1], fields[2], BUSES.get(fields[1])))
        elif kind == "bit" and len(fields) == 12:
            bit = dict(zip(BIT_FIELDS, fields[3:]))
            for name in BIT_FIELDS[3:]:
                bit[name] = number(bit[name], line)
            found.setdefault((fields[0], fields[1]), {})[int(fields[2])] = bit
        elif kind in ("mixed", "unbounded", "unclocked") and len(fields) >= 3:
            reason = {"mixed": "is launched from more than one register: %s" % " ".join(fields[3:]),
                      "unbounded": "has no datapath-only maximum delay",
                      "unclocked": "has no propagated clock at its launch or capture flop"}[kind]
            problems.append("%s %s bit %s %s" % (fields[0], fields[1], fields[2], reason))
        else:
            raise CheckError("unparsed report line: RECORD %s" % " ".join(line))
    if placements != expected:
        raise CheckError("placements found: %s, expected %s" % (placements, expected))
    return found, problems


def judge_bus(verdicts, label, bits, width):
    if sorted(bits) != list(range(width)):
        verdicts.error("%s: bits measured %s of %d" % (label, sorted(bits), width))
        return
    worst = max(bits, key=lambda index: bits[index]["data_late"])
    verdicts.judge(bits[worst]["data_late"] <= BIT_LIMIT,
                   "%s worst bit %d %.1f ps (limit %.0f)" % (label, worst, bits[worst]["data_late"], BIT_LIMIT))

    # Arrival at the capture flop relative to its own clock: latest with late launch and data
    # against the earliest capture edge, earliest the other way round.
    late = {index: bit["launch_late"] + bit["data_late"] - bit["capture_early"] for index, bit in bits.items()}
    early = {index: bit["launch_early"] + bit["data_early"] - bit["capture_late"] for index, bit in bits.items()}
    last = max(late, key=late.get)
    first = min(early, key=early.get)
    spread = late[last] - early[first]
    verdicts.judge(spread <= SPREAD_LIMIT,
                   "%s spread %.1f ps, bit %d latest %.1f ps, bit %d earliest %.1f ps (limit %.0f)"
                   % (label, spread, last, late[last], first, early[first], SPREAD_LIMIT))


def write_table(path, corner, found):
    with open(path, "a") as table:
        for (placement, bus), bits in sorted(found.items()):
            for index, bit in sorted(bits.items()):
                table.write("%-6s %-8s %-30s %2d %-50s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f\n" % (
                    corner, placement, bus, index, bit["launch"], bit["data_late"], bit["data_early"],
                    bit["launch_late"], bit["launch_early"], bit["capture_late"], bit["capture_early"]))


def main():
    parser = argparse.ArgumentParser()
    add_design_options(parser)
    parser.add_argument("--top-sdc", default="constraints/top/func.sdc")
    parser.add_argument("--levels", nargs="+", choices=("lane", "flat"), default=["lane", "flat"])
    parser.add_argument("--out", default="build/checks/spread_report")
    options = parser.parse_args()

    out = ROOT / options.out
    verdicts = Verdicts(options.estimate, out / "summary.txt")
    sessions = {}
    try:
        variables = design_inputs(options, flat="flat" in options.levels)
        for level in options.levels:
            sdc = sdc_path(options.lane_sdc if level == "lane" else options.top_sdc)
            for corner in options.corners:
                session = dict(variables, CHECK_DESIGN=level, CHECK_SDC=sdc, CHECK_BUSES=" ".join(BUSES),
                               CHECK_LIBERTY=" ".join(liberty_files(corner)))
                sessions[(level, corner)] = (str(ROOT / "scripts" / "spread_report.tcl"), session,
                                             out / ("%s_%s.log" % (level, corner)))
    except CheckError as error:
        verdicts.error("spread report can't run: %s" % error)
        verdicts.finish()

    results = run_sessions(options.tool, options.jobs, sessions)
    table = out / "bits.txt"
    table.write_text("corner placement bus bit launch data_late data_early launch_late launch_early capture_late capture_early (ps)\n")
    for level in options.levels:
        expected = ["lane"] if level == "lane" else LANES
        for corner in options.corners:
            records = results.get((level, corner))
            if isinstance(records, CheckError) or records is None:
                verdicts.error("%s %s: %s" % (level, corner, records or "no session"))
                continue
            try:
                found, problems = session_bits(records, expected)
            except CheckError as error:
                verdicts.error("%s %s: %s" % (level, corner, error))
                continue
            write_table(table, corner, found)
            for problem in problems:
                verdicts.error("%s %s" % (corner, problem))
            for placement in expected:
                for bus, width in BUSES.items():
                    label = "%s %s %s" % (corner, placement, bus.replace(".u_sync_", "."))
                    if (placement, bus) not in found:
                        verdicts.error("%s: not measured" % label)
                        continue
                    judge_bus(verdicts, label, found[(placement, bus)], width)
    verdicts.finish()


if __name__ == "__main__":
    main()
