#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_db

layout_db.run_under_openroad(__file__)

# The specification's utilization counts standard cells (taps and buffers included, fill and
# decap excluded) and the FEC SRAM over the core area. The partition's die is priced at 56%,
# so a lower figure means a larger die than planned.
TARGET = 0.56
SPACER = "CORE_SPACER"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="lane database, DEF or results folder")
    parser.add_argument("--lef", action="append", default=[], help="more LEFs for a DEF input")
    options = parser.parse_args()

    try:
        path, block = layout_db.load(options.database, options.lef)
        core = block.getCoreArea()
        core_area = layout_db.area(block, core)
        if core_area <= 0:
            raise layout_db.LayoutError("%s has no core area" % path)

        cells = macros = 0.0
        cell_count = macro_count = 0
        for instance in block.getInsts():
            master = instance.getMaster()
            size = layout_db.microns(block, master.getWidth()) * layout_db.microns(block, master.getHeight())
            if master.isBlock():
                macros += size
                macro_count += 1
            elif master.getType() != SPACER:
                cells += size
                cell_count += 1
        if macro_count != 1:
            raise layout_db.LayoutError("%s holds %d macros, the lane has one FEC SRAM" % (path, macro_count))

        rows = sum(layout_db.area(block, row.getBBox()) for row in block.getRows())
        utilization = (cells + macros) / core_area
        verdict = "PASS" if utilization >= TARGET else "FAIL"
        print("utilization: %s %.1f%% = (cells %.1f um2 + SRAM %.1f um2) / core %.1f um2, target %.0f%% or more, from %s"
              % (verdict, 100 * utilization, cells, macros, core_area, 100 * TARGET, path))
        print("utilization: %d standard cells counted, fill and decap left out; cells over the row area (core less SRAM and halo, %.1f um2): %.1f%%"
              % (cell_count, rows, 100 * cells / rows if rows else 0.0))
    except layout_db.LayoutError as error:
        print("utilization: FAIL %s" % error)
        layout_db.finish(1)
    layout_db.finish(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
