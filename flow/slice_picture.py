#!/usr/bin/env python3
"""Draw the whole slice from its final GDS: the always-on strip's cells, the partition's cells and its SRAM
macros in colours of their own, over the layout's Metal1. make slice-picture runs it and doc/slice_layout.png
is a copy of its output."""

import argparse
import os
import struct
import sys
import zlib

import klayout.db
import klayout.lay

PARTITION_CELL = "gldpc_core"
MACRO_PREFIX = "RM_IHPSG13_"
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "VIA")
METAL1 = (8, 0)

# overlay layers of this picture alone: layer, fill, frame, name
STYLE = [
    (900, 0xF0A030, 0xE09020, "always-on strip cells (VDD_AON)"),
    (901, 0x6A96DE, 0x6A96DE, "partition cells (VDD_DEC)"),
    (902, 0x7CC48C, 0x2F7A44, "SRAM macros"),
    (903, 0x202020, 0x202020, "outlines"),
    (904, 0x000000, 0x000000, "labels"),
]


def instance_boxes(layout, cell, transform, wanted):
    boxes = []
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if wanted(name):
            boxes.append(instance.bbox().transformed(transform))
    return boxes


def frame(box, width):
    outer = klayout.db.Region(box)
    return outer - klayout.db.Region(box.enlarged(-width, -width))


def add_comment(path, text):
    data = open(path, "rb").read()
    end = data.rindex(b"IEND") - 4
    body = b"tEXt" + b"Comment\0" + text.encode()
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as picture:
        picture.write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="final GDS of gldpc_slice, with the partition inside")
    parser.add_argument("--top", default="gldpc_slice")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"FAIL picture: {arguments.gds} has no cell {arguments.top}")
    partitions = [instance for instance in top.each_inst() if layout.cell(instance.cell_index).name == PARTITION_CELL]
    if len(partitions) != 1:
        sys.exit(f"FAIL picture: {len(partitions)} instances of {PARTITION_CELL} in {arguments.top}")
    partition = partitions[0]
    partition_cell = layout.cell(partition.cell_index)
    die = top.bbox()

    def logic(name):
        return name.startswith("sg13g2_") and not name.startswith(FILL_PREFIXES)

    strip_cells = instance_boxes(layout, top, klayout.db.Trans(), logic)
    partition_cells = instance_boxes(layout, partition_cell, partition.trans, logic)
    macros = instance_boxes(layout, partition_cell, partition.trans, lambda name: name.startswith(MACRO_PREFIX))
    if not strip_cells or not partition_cells or len(macros) != 16:
        sys.exit(f"FAIL picture: {len(strip_cells)} strip cells, {len(partition_cells)} partition cells"
                 f" and {len(macros)} macros, wanted cells at both levels and 16 macros")

    # the overlay goes into the top cell of this session's copy, which is never written
    outline_width = round(4.0 / layout.dbu)
    shapes = {}
    for number, *_ in STYLE:
        shapes[number] = top.shapes(layout.layer(number, 0))
    for box in strip_cells:
        shapes[900].insert(box)
    for box in partition_cells:
        shapes[901].insert(box)
    for box in macros:
        shapes[902].insert(box)
    shapes[903].insert(frame(die, outline_width))
    shapes[903].insert(frame(partition.bbox(), outline_width))

    # labels at the strip, the partition's north edge and the two kinds of bank
    def label(text, x, y):
        shape = klayout.db.Text(text, klayout.db.Trans(klayout.db.Point(round(x), round(y))))
        shape.halign = klayout.db.Text.HAlignCenter
        shape.valign = klayout.db.Text.VAlignCenter
        shapes[904].insert(shape)

    strip_top = partition.bbox().bottom
    label("always-on strip, VDD_AON", die.center().x, strip_top / 2)
    label("partition gldpc_core, VDD_DEC", die.center().x, die.top - 0.04 * die.height())
    largest = max(macros, key=lambda box: box.height())
    smallest = min(macros, key=lambda box: box.height())
    label("message bank", largest.center().x, largest.center().y)
    label("LLR bank", smallest.center().x, smallest.center().y)

    view = klayout.lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "0")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = arguments.top
    view.max_hier()

    # the layout's own Metal1 underneath, faint: rails and cell wiring
    properties = klayout.lay.LayerPropertiesNode()
    properties.source = f"{METAL1[0]}/{METAL1[1]}@{index + 1}"
    properties.fill_color = 0xD8D8D8
    properties.frame_color = 0xD8D8D8
    properties.dither_pattern = 1
    properties.name = "Metal1"
    view.insert_layer(view.end_layers(), properties)
    for number, fill, frame_colour, name in STYLE:
        properties = klayout.lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)

    margin = die.width() // 100
    view.zoom_box(klayout.db.DBox(die.enlarged(margin, margin)) * layout.dbu)
    height = round(arguments.width * (die.height() + 2 * margin) / (die.width() + 2 * margin))
    view.save_image(arguments.out, arguments.width, height)
    add_comment(arguments.out, f"generated by flow/slice_picture.py (make slice-picture) from {os.path.basename(arguments.gds)}")
    print(f"picture: {len(strip_cells)} strip cells, {len(partition_cells)} partition cells, {len(macros)} macros,"
          f" {arguments.width} x {height} px in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
