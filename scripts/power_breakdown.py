#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

KINDS = ("memories", "partitions", "registers", "clock gates", "clock tree", "logic")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkdelay|clkgate|clkleaf|clkmem|clkpin|cts)", re.IGNORECASE)


def kind_of(instance, cell):
    leaf = instance.split(".")[-1].split("/")[-1]
    if cell.startswith(("fakeram", "fakeregfile")):
        return "memories"
    if cell == "mpa_lane":
        return "partitions"
    if REGISTER.match(cell):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if CLOCK_TREE.match(leaf) or CLOCK_TREE.match(instance):
        return "clock tree"
    return "logic"


def unit_of(instance):
    first = instance.split(".")[0].split("/")[0]
    if first.startswith("u_"):
        return first
    return "(top level)"


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            try:
                total = float(fields[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: no power in '{fields[5]}'") from None
            rows.append((fields[0], fields[1], total))
    if not rows:
        raise ValueError(f"{path}: no instance")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--level", required=True)
    parser.add_argument("--units", type=int, default=12, help="units listed for registers")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
    except (OSError, ValueError) as error:
        print(f"power_breakdown: FAIL, {error}")
        return 1

    by_kind = defaultdict(float)
    registers = defaultdict(lambda: [0, 0.0])
    for instance, cell, total in rows:
        kind = kind_of(instance, cell)
        by_kind[kind] += total
        if kind == "registers":
            registers[unit_of(instance)][0] += 1
            registers[unit_of(instance)][1] += total

    milliwatts = {kind: by_kind[kind] * 1e3 for kind in KINDS}
    print(f"power_breakdown: {arguments.level} {sum(milliwatts.values()):.2f} mW in {len(rows)} instances")
    for kind in KINDS:
        print(f"  {kind:12s} {milliwatts[kind]:8.2f} mW")
    print("  registers by unit:")
    ranked = sorted(registers.items(), key=lambda item: -item[1][1])
    for unit, (count, total) in ranked[:arguments.units]:
        print(f"    {unit:24s} {count:6d} flops {total * 1e3:7.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
