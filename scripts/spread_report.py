#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import pathlib
import subprocess
import textwrap

from timing_session import (CORNERS, SIGNOFF_CORNERS, ROOT, CheckError, Verdicts, add_design_options, design_inputs,
                            judge_annotation, liberty_files, number, run_sessions, sdc_path,
                            split_annotation)

# Gray buses by their first synchronizer stage, with their width in bits and launch clock
BUSES = {
    "u_elastic_fifo.u_sync_wr_gray": (6, "rx_clk"),
    "u_elastic_fifo.u_sync_rd_gray": (6, "core_clk"),
    "u_event_fifo.u_sync_wr_gray": (4, "rx_clk"),
    "u_event_fifo.u_sync_rd_gray": (4, "core_clk"),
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
    discovered = {}
    for kind, fields in records:
        line = [kind] + fields
        if kind == "placements":
            placements = fields
        elif kind == "gray_buses" and fields:
            discovered[fields[0]] = fields[1:]
        elif kind == "bus" and len(fields) == 3:
            found.setdefault((fields[0], fields[1]), {})
            if int(number(fields[2], line)) != BUSES[fields[1]][0]:
                problems.append("%s %s has %s first-stage flops, expected %s" % (fields[0], fields[1], fields[2], BUSES[fields[1]][0]))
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
    for placement in expected:
        if placement not in discovered:
            problems.append("%s: no search for Gray synchronizers" % placement)
            continue
        for bus in sorted(set(discovered[placement]) - set(BUSES)):
            problems.append("%s %s is a Gray synchronizer that the report does not measure" % (placement, bus))
    return found, problems


def measure_bus(bits, width):
    """Worst bit and spread of one bus, or None where a bit is missing."""
    if sorted(bits) != list(range(width)):
        return None
    worst = max(bits, key=lambda index: bits[index]["data_late"])

    # Arrival at the capture flop relative to its own clock: latest with late launch and data
    # against the earliest capture edge, earliest the other way round.
    late = {index: bit["launch_late"] + bit["data_late"] - bit["capture_early"] for index, bit in bits.items()}
    early = {index: bit["launch_early"] + bit["data_early"] - bit["capture_late"] for index, bit in bits.items()}
    last = max(late, key=late.get)
    first = min(early, key=early.get)
    return {"worst": worst, "worst_delay": bits[worst]["data_late"], "spread": late[last] - early[first],
            "last": last, "latest": late[last], "first": first, "earliest": early[first],
            "late": late, "early": early}


def judge_bus(verdicts, label, bits, width):
    figures = measure_bus(bits, width)
    if figures is None:
        verdicts.error("%s: bits measured %s of %d" % (label, sorted(bits), width))
        return None
    verdicts.judge(figures["worst_delay"] <= BIT_LIMIT,
                   "%s worst bit %d %.1f ps (limit %.0f)" % (label, figures["worst"], figures["worst_delay"], BIT_LIMIT))
    verdicts.judge(figures["spread"] <= SPREAD_LIMIT,
                   "%s spread %.1f ps, bit %d latest %.1f ps, bit %d earliest %.1f ps (limit %.0f)"
                   % (label, figures["spread"], figures["last"], figures["latest"], figures["first"],
                      figures["earliest"], SPREAD_LIMIT))
    return figures


def write_table(path, corner, found):
    with open(path, "a") as table:
        for (placement, bus), bits in sorted(found.items()):
            for index, bit in sorted(bits.items()):
                table.write("%-6s %-8s %-30s %2d %-50s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f\n" % (
                    corner, placement, bus, index, bit["launch"], bit["data_late"], bit["data_early"],
                    bit["launch_late"], bit["launch_early"], bit["capture_late"], bit["capture_early"]))


# HAND-OFF DOCUMENT

def git_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                                 capture_output=True, text=True, check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError) as error:
        raise CheckError("the commit can't be read: %s" % error)
    changed = [line[3:] for line in changed if line.strip()]
    return commit, changed


def describe_file(value, dated):
    """The file with its checksum and, for a database, the time it was written."""
    path = pathlib.Path(value) if os.path.isabs(value) else ROOT / value
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    text = "``%s``, SHA-256 ``%s``" % (value, digest.hexdigest()[:16])
    if dated:
        written = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
        text += ", written %s UTC" % written.strftime("%Y-%m-%d %H:%M")
    return text


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lines.append("   %s %s" % ("* -" if position == 0 else "  -", cell))
    return lines + [""]


def write_document(path, options, source, measured, failures):
    commit, changed = source["commit"]
    verdict = "FAIL" if failures else "PASS"

    lines = [".. Generated by scripts/spread_report.py (make spread-report) from the routed databases.",
             ".. Edit the script or rerun it, not this file.", "",
             "Gray pointer spread report", "==========================", ""]
    lines += paragraph("Every Gray-coded pointer that crosses between a lane's rx_clk and core_clk (the "
                       "elastic and event FIFO pointers, in both directions) is measured here in each of the "
                       "four placements of the partition in the top (u_lane0 to u_lane3), at the SS and FF "
                       "corners. Both levels' netlists and parasitics are read into one timer, so every copy's "
                       "bits see the clock trees that the top builds to its pins as well as the partition's own.")
    if options.estimate:
        lines += paragraph("Every figure below is an estimate: %s." % options.estimate)
    result = "Result: **%s**." % verdict
    if measured:
        bit_key = max(measured, key=lambda key: measured[key]["worst_delay"])
        spread_key = max(measured, key=lambda key: measured[key]["spread"])
        result += (" The worst bit takes %.1f ps against the specification's 700 ps (%s, %s bit %d, %s), and "
                   "the widest spread is %.1f ps against its 200 ps (%s, %s, %s)." % (
                       measured[bit_key]["worst_delay"], bit_key[1], bit_key[2].replace(".u_sync_", "."),
                       measured[bit_key]["worst"], CORNERS[bit_key[0]], measured[spread_key]["spread"],
                       spread_key[1], spread_key[2].replace(".u_sync_", "."), CORNERS[spread_key[0]]))
    lines += paragraph(result)
    if failures:
        lines += ["The report fails on these findings:", ""]
        lines += ["- %s" % failure for failure in failures] + [""]

    lines += ["Source", "------", ""]
    rows = [["run", options.run],
            ["commit", "``%s``%s" % (commit, ", with uncommitted changes to %s" % ", ".join("``%s``" % name for name in changed) if changed else "")]]
    rows += [[name, text] for name, text in source["files"]]
    lines += list_table(["item", "value"], rows, widths=[1, 4])

    lines += ["Method", "------", ""]
    lines += paragraph("The two levels' SPEF files are joined at the partition pins by scripts/flat_spef.py "
                       "before they are read, so every boundary net carries its wire on both sides. The func "
                       "constraints are read, with the clocks at their functional periods.")
    lines += paragraph("A bit's delay runs from the clock pin of its launch flop to the D pin of the first "
                       "synchronizer stage, with the late derate, and leaves out both clock trees, as the "
                       "constraints' datapath-only bound does. The spread of a bus compares the arrival of its "
                       "bits at their capture flops, each taken against its own capture clock. The latest "
                       "arrival of a bit adds the latest launch clock and the late data path and subtracts the "
                       "earliest capture clock, and the earliest arrival is taken the other way round. The "
                       "spread is the latest arrival of any bit less the earliest arrival of any bit.")
    lines += paragraph("The FIFO sequencers' two-bit flag pairs also change one bit at a time, but they are "
                       "bounded as single-bit synchronizers (1,000 ps) and are not in this report. No path here "
                       "passes through an SRAM, so no figure rests on a typical-only timing view.")

    lines += ["Buses", "-----", ""]
    rows = []
    for placement in LANES:
        for bus, (width, launch_clock) in BUSES.items():
            row = [placement, "``%s``" % bus.replace(".u_sync_", "."), "%s to %s" % (
                launch_clock, "core_clk" if launch_clock == "rx_clk" else "rx_clk"), str(width)]
            ok = True
            for corner in SIGNOFF_CORNERS:
                figures = measured.get((corner, placement, bus))
                if figures is None:
                    row += ["not measured", "not measured"]
                    ok = False
                    continue
                row += ["%.1f (bit %d)" % (figures["worst_delay"], figures["worst"]), "%.1f" % figures["spread"]]
                ok = ok and figures["worst_delay"] <= BIT_LIMIT and figures["spread"] <= SPREAD_LIMIT
            rows.append(row + ["pass" if ok else "fail"])
    lines += list_table(["placement", "bus", "crossing", "bits", "SS worst bit (ps)", "SS spread (ps)",
                         "FF worst bit (ps)", "FF spread (ps)", "result"], rows)

    for corner, name in SIGNOFF_CORNERS.items():
        lines += ["Bits at %s" % name, "-" * (len("Bits at ") + len(name)), ""]
        lines += paragraph("Delays are the bit's data path, late and early. Arrivals are at the capture flop, "
                           "against its own clock, latest and earliest. All figures are in ps.")
        rows = []
        for placement in LANES:
            for bus, (width, _) in BUSES.items():
                figures = measured.get((corner, placement, bus))
                if figures is None:
                    continue
                for index in range(width):
                    bit = figures["bits"][index]
                    rows.append([placement, "``%s``" % bus.replace(".u_sync_", "."), str(index),
                                 "%.1f" % bit["data_late"], "%.1f" % bit["data_early"],
                                 "%.1f" % figures["late"][index], "%.1f" % figures["early"][index]])
        lines += list_table(["placement", "bus", "bit", "delay, late", "delay, early", "arrival, latest",
                             "arrival, earliest"], rows)

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    add_design_options(parser)
    parser.add_argument("--top-sdc", default="constraints/top/func.sdc")
    parser.add_argument("--levels", nargs="+", choices=("lane", "flat"), default=["lane", "flat"])
    parser.add_argument("--document", help="writes the hand-off report (reStructuredText) here; needs --run")
    parser.add_argument("--run", help="the run that built the databases, as the run table names it")
    parser.add_argument("--out", default="build/checks/spread_report")
    options = parser.parse_args()

    out = ROOT / options.out
    verdicts = Verdicts(options.estimate, out / "summary.txt")
    sessions = {}
    source = {}
    try:
        if options.document and "flat" not in options.levels:
            raise CheckError("the document covers the four placements, so it needs the flat level")
        if options.document and not options.run:
            raise CheckError("the document must name the run that built the databases (--run)")
        variables = design_inputs(options, flat="flat" in options.levels)
        if options.document:
            source["commit"] = git_commit()
            names = [("top netlist", options.top_netlist), ("top parasitics", options.top_spef),
                     ("lane netlist", options.lane_netlist), ("lane parasitics", options.lane_spef),
                     ("constraints", options.top_sdc), ("partition crossings", options.lane_crossings)]
            source["files"] = [(name, describe_file(value, name.startswith(("top", "lane"))) if value != "none" else "none")
                               for name, value in names]
        for level in options.levels:
            sdc = sdc_path(options.lane_sdc if level == "lane" else options.top_sdc)
            for corner in options.corners:
                session = dict(variables, CHECK_DESIGN=level, CHECK_SDC=sdc, CHECK_BUSES=" ".join(BUSES),
                               CHECK_LIBERTY=" ".join(liberty_files(corner)))
                sessions[(level, corner)] = (str(ROOT / "scripts" / "spread_report.tcl"), session,
                                             out / ("%s_%s.log" % (level, corner)))
    except (CheckError, OSError) as error:
        verdicts.error("spread report can't run: %s" % error)
        # An earlier document must not stand in for this run.
        if options.document:
            document = ROOT / options.document
            document.parent.mkdir(parents=True, exist_ok=True)
            document.write_text("\n".join([".. Generated by scripts/spread_report.py (make spread-report).", "",
                                           "Gray pointer spread report", "==========================", ""]
                                          + paragraph("Result: **FAIL**. The report could not run: %s." % error)))
        verdicts.finish()

    results = run_sessions(options.tool, options.jobs, sessions)
    table = out / "bits.txt"
    table.write_text("corner placement bus bit launch data_late data_early launch_late launch_early capture_late capture_early (ps)\n")
    measured = {}
    failures = []
    for level in options.levels:
        expected = ["lane"] if level == "lane" else LANES
        for corner in SIGNOFF_CORNERS:
            if corner not in options.corners:
                verdicts.error("%s %s: corner not measured" % (level, CORNERS[corner]))
                continue
            records = results.get((level, corner))
            if isinstance(records, CheckError) or records is None:
                verdicts.error("%s %s: %s" % (level, corner, records or "no session"))
                continue
            records, annotation = split_annotation(records)
            judge_annotation(verdicts, "%s %s" % (level, corner), annotation, options.estimate)
            try:
                found, problems = session_bits(records, expected)
            except CheckError as error:
                verdicts.error("%s %s: %s" % (level, corner, error))
                continue
            write_table(table, corner, found)
            for problem in problems:
                verdicts.error("%s %s" % (corner, problem))
            for placement in expected:
                for bus, (width, _) in BUSES.items():
                    label = "%s %s %s" % (corner, placement, bus.replace(".u_sync_", "."))
                    if (placement, bus) not in found:
                        verdicts.error("%s: not measured" % label)
                        continue
                    figures = judge_bus(verdicts, label, found[(placement, bus)], width)
                    if figures is not None and level == "flat":
                        figures["bits"] = found[(placement, bus)]
                        measured[(corner, placement, bus)] = figures

    if options.document:
        failures = [line[6:] for line in verdicts.lines if line.startswith("FAIL")]
        write_document(ROOT / options.document, options, source, measured, failures)
        verdicts.note("document written to %s" % options.document)
    verdicts.finish()


if __name__ == "__main__":
    main()
