#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_db

layout_db.run_under_openroad(__file__)

LIMIT = 0.25
LANE_COPIES = 4
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
# Fill and decap (CORE SPACER) and taps (CORE WELLTAP) are physical cells with no logic, so
# they are not counted. Macros (SRAMs and the lane block) are not standard cells.
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP"}


def count(block):
    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    skipped = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() in PHYSICAL or master.isBlock():
            skipped += 1
            continue
        match = FLAVOUR.search(master.getName())
        if match is None:
            raise layout_db.LayoutError("%s: cell %s has no ASAP7 flavour" % (instance.getName(), master.getName()))
        counts[match.group(1)] += 1
    return counts, skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="lane database, DEF or results folder")
    parser.add_argument("--top", required=True, help="top database, DEF or results folder")
    parser.add_argument("--lef", action="append", default=[], help="more LEFs for a DEF input (the lane block's)")
    options = parser.parse_args()

    verdicts = []
    try:
        levels = {}
        for name, source in (("lane", options.lane), ("top", options.top)):
            path, block = layout_db.load(source, options.lef)
            counts, skipped = count(block)
            levels[name] = counts
            total = sum(counts.values())
            if total == 0:
                raise layout_db.LayoutError("%s has no standard cells" % path)
            share = counts["SL"] / total
            verdicts.append(share <= LIMIT)
            print("slvt_share: %s %s SLVT %d of %d cells, %.1f%% (LVT %d, RVT %d, SRAM %d; %d physical cells and macros not counted) from %s"
                  % ("PASS" if share <= LIMIT else "FAIL", name, counts["SL"], total, 100 * share,
                     counts["L"], counts["R"], counts["SRAM"], skipped, path))

        slvt = LANE_COPIES * levels["lane"]["SL"] + levels["top"]["SL"]
        total = LANE_COPIES * sum(levels["lane"].values()) + sum(levels["top"].values())
        share = slvt / total
        verdicts.append(share <= LIMIT)
        print("slvt_share: %s overall SLVT %d of %d cells, %.1f%% (four lane copies and the top), limit %.0f%%"
              % ("PASS" if share <= LIMIT else "FAIL", slvt, total, 100 * share, 100 * LIMIT))
    except layout_db.LayoutError as error:
        print("slvt_share: FAIL %s" % error)
        layout_db.finish(1)
    layout_db.finish(0 if all(verdicts) else 1)


if __name__ == "__main__":
    main()
