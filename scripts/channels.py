#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_db

layout_db.run_under_openroad(__file__)

CHANNEL_LIMIT = 12.0
PARTITION = "mpa_lane"
LANES = ["u_lane%d" % lane for lane in range(4)]
PLACED = {"PLACED", "FIXED", "FIRM", "LOCKED", "COVER"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="top database, DEF or results folder")
    parser.add_argument("--lef", action="append", default=[], help="more LEFs for a DEF input (the lane block's)")
    options = parser.parse_args()

    failures = []

    def check(ok, message):
        print("channels: %s %s" % ("PASS" if ok else "FAIL", message))
        if not ok:
            failures.append(message)

    try:
        path, block = layout_db.load(options.database, options.lef)
        print("channels: partitions of %s" % path)
        partitions = {instance.getName(): instance for instance in block.getInsts() if instance.getMaster().getName() == PARTITION}
        if sorted(partitions) != LANES:
            raise layout_db.LayoutError("expected %s as %s, found %s" % (", ".join(LANES), PARTITION, ", ".join(sorted(partitions)) or "none"))

        boxes = {}
        for name in LANES:
            instance = partitions[name]
            status = instance.getPlacementStatus()
            if status not in PLACED:
                raise layout_db.LayoutError("%s is not placed (%s)" % (name, status))
            box = instance.getBBox()
            boxes[name] = [layout_db.microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
            orient = instance.getOrient()
            check(orient == "R0", "%s unrotated (%s) at (%.3f, %.3f)" % (name, orient, boxes[name][0], boxes[name][1]))

        west = [boxes[name][0] for name in LANES]
        check(max(west) - min(west) < 0.001, "partitions stacked in one column (west edges %s um)" % ", ".join("%.3f" % x for x in west))

        # Lane 0 sits at the north, so each next lane's top edge lies below the last one's bottom.
        channels = []
        for upper, lower in zip(LANES, LANES[1:]):
            channel = boxes[upper][1] - boxes[lower][3]
            channels.append(channel)
            check(0 <= channel <= CHANNEL_LIMIT, "channel %s to %s %.3f um, in lane order and at most %.0f um"
                  % (upper, lower, channel, CHANNEL_LIMIT))

        core = block.getCoreArea()
        print("channels: west edges %.3f um from the core's west edge, channels %s um"
              % (min(west) - layout_db.microns(block, core.xMin()), ", ".join("%.3f" % value for value in channels)))
    except layout_db.LayoutError as error:
        print("channels: FAIL %s" % error)
        layout_db.finish(1)

    if failures:
        print("channels: FAIL %d of the checks failed" % len(failures))
        layout_db.finish(1)
    print("channels: PASS widest channel %.3f um, partitions in lane order and unrotated" % max(channels))
    layout_db.finish(0)


if __name__ == "__main__":
    main()
