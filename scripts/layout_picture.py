#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_db

layout_db.run_under_openroad(__file__)

import klayout.db as kdb  # noqa: E402
import klayout.lay as klay  # noqa: E402

PARTITION = "mpa_lane"
LANES = ["u_lane%d" % lane for lane in range(4)]
TRACE_BANK = "fakeram_256x128"
REGISTER_FILE = "fakeregfile_128x64"
# Filler, taps and decaps only darken the picture.
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
WIDTH = 800

# Layer, fill and frame colour, and whether shapes are filled. Outlines are drawn as filled
# rings, so that they keep their width at any scale.
STYLES = {
    "die": (1, 0x404040, 0x404040, True),
    "top_cells": (2, 0xc8c8c8, 0xc8c8c8, True),
    "lane_cells": (3, 0xb4c8dc, 0xb4c8dc, True),
    "fec": (4, 0x9c8cc8, 0x5a4a8c, True),
    "partition": (10, 0x1f4e9c, 0x1f4e9c, True),
    "trace": (11, 0xf0a050, 0xa05a10, True),
    "hist": (12, 0x60b060, 0x2a702a, True),
    "label": (20, 0x000000, 0x000000, True),
}


class Picture:
    """Shapes in microns, turned a quarter to the left so that the long side lies across."""

    def __init__(self, block):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.layers = {name: self.layout.layer(layer, 0) for name, (layer, _, _, _) in STYLES.items()}
        self.scale = 1.0 / block.getDbUnitsPerMicron()

    def turned(self, box, offset=(0, 0)):
        x0, y0, x1, y1 = [value * self.scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        x0, x1 = x0 + offset[0], x1 + offset[0]
        y0, y1 = y0 + offset[1], y1 + offset[1]
        return kdb.DBox(-y1, x0, -y0, x1)

    def box(self, style, box):
        self.cell.shapes(self.layers[style]).insert(box)

    def frame(self, style, box, width):
        outer = kdb.Region(kdb.Box(box.to_itype(self.layout.dbu)))
        inner = kdb.Region(kdb.Box(box.enlarged(-width, -width).to_itype(self.layout.dbu)))
        self.cell.shapes(self.layers[style]).insert(outer - inner)

    def label(self, text, box, height):
        generator = kdb.TextGenerator.default_generator()
        region = generator.text(text, self.layout.dbu, height / generator.dheight())
        extent = region.bbox().to_dtype(self.layout.dbu)
        shift = box.center() - extent.center()
        self.cell.shapes(self.layers["label"]).insert(region.moved(shift.to_itype(self.layout.dbu)))


def instances(block, master):
    return sorted((instance for instance in block.getInsts() if instance.getMaster().getName() == master),
                  key=lambda instance: instance.getName())


def expect(found, count, what):
    if len(found) != count:
        raise layout_db.LayoutError("expected %d %s, found %d" % (count, what, len(found)))


def logic_cells(block):
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL_ONLY):
            continue
        yield instance


def draw(top_path, lane_path, lefs, png_path):
    _, top = layout_db.load(top_path, lefs)
    partitions = instances(top, PARTITION)
    expect(partitions, 4, "partitions (%s)" % PARTITION)
    if [instance.getName() for instance in partitions] != LANES:
        raise layout_db.LayoutError("partitions named %s, expected %s" % ([instance.getName() for instance in partitions], LANES))
    banks = instances(top, TRACE_BANK)
    expect(banks, 8, "trace banks (%s)" % TRACE_BANK)
    histograms = instances(top, REGISTER_FILE)
    expect(histograms, 4, "histogram SRAMs (%s)" % REGISTER_FILE)
    _, lane = layout_db.load(lane_path, lefs)
    fec = instances(lane, REGISTER_FILE)
    expect(fec, 1, "FEC SRAM in the partition (%s)" % REGISTER_FILE)
    for instance in partitions:
        if instance.getOrient() != "R0":
            raise layout_db.LayoutError("%s is placed %s, and only unrotated copies are drawn" % (instance.getName(), instance.getOrient()))

    picture = Picture(top)
    die = picture.turned(top.getDieArea())
    picture.frame("die", die, 0.4)
    for instance in logic_cells(top):
        picture.box("top_cells", picture.turned(instance.getBBox()))

    # PARTITIONS
    # The partition's own cells and FEC SRAM are drawn into every copy from its database.
    lane_cells = [instance.getBBox() for instance in logic_cells(lane)]
    for index, instance in enumerate(partitions):
        origin = instance.getLocation()
        offset = (origin[0] * picture.scale, origin[1] * picture.scale)
        for box in lane_cells:
            picture.box("lane_cells", picture.turned(box, offset))
        sram = picture.turned(fec[0].getBBox(), offset)
        picture.box("fec", sram)
        picture.label("FEC", sram, 4.5)
        outline = picture.turned(instance.getBBox())
        picture.frame("partition", outline, 1.2)
        picture.label("lane %d" % index, kdb.DBox(outline.left, outline.bottom + 10, outline.right, outline.bottom + 24), 11.0)

    # MACROS
    for instance in banks:
        box = picture.turned(instance.getBBox())
        picture.box("trace", box)
        pair, side = instance.getName().split(".")[1:3]
        picture.label("trace %s%s" % (pair[-1], side[7].upper()), box, 7.0)
    for instance in histograms:
        box = picture.turned(instance.getBBox())
        picture.box("hist", box)
        picture.label("hist %s" % instance.getName().split(".")[0][-1], box, 5.5)

    # RENDER
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture.layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for name, (layer, fill, frame, filled) in STYLES.items():
        properties = klay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layer, index + 1)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = 2.0
    target = die.enlarged(margin, margin)
    height = round(WIDTH * target.height() / target.width())
    view.save_image_with_options(str(png_path), WIDTH, height, 0, 3, 0, target, False)
    return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="top database, DEF or results folder")
    parser.add_argument("out", help="PNG to write")
    parser.add_argument("--lane", required=True, help="partition database, DEF or results folder")
    parser.add_argument("--lef", action="append", default=[], help="more LEFs for a DEF input (the partition's)")
    options = parser.parse_args()
    try:
        height = draw(options.top, options.lane, options.lef, pathlib.Path(options.out))
    except layout_db.LayoutError as error:
        print("layout_picture: FAIL %s" % error)
        layout_db.finish(1)
    print("layout_picture: %s, %d x %d pixels, turned a quarter to the left (north to the left)" % (options.out, WIDTH, height))
    layout_db.finish(0)


if __name__ == "__main__":
    main()
