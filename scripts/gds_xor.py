#!/usr/bin/env python3
import argparse
import sys
import time
from collections import Counter

import klayout.db as db


def load(path, top_name, side):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        tops = " ".join(cell.name for cell in layout.top_cells())
        raise SystemExit(f"FAIL gds xor: {side} {path} has no cell {top_name} (top cells {tops})")
    return layout, top


def multiplicity(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.cell_inst.size()
    return counts


def layer_counts(layout, top):
    cells = multiplicity(layout, top)
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = texts = 0
        for cell_index, times in cells.items():
            cell_shapes = layout.cell(cell_index).shapes(index)
            if cell_shapes.is_empty():
                continue
            cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            texts += times * cell_texts
            shapes += times * (cell_shapes.size() - cell_texts)
        if shapes or texts:
            key = (info.layer, info.datatype)
            previous = counts.get(key, (0, 0, []))
            counts[key] = (previous[0] + shapes, previous[1] + texts, previous[2] + [index])
    return counts


def dissolve(layout, cell_name, datatypes):
    cell = layout.cell(cell_name)
    if cell is None:
        raise SystemExit(f"FAIL gds xor: the reference holds no cell {cell_name} to dissolve")
    removed = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(index)
        if info.datatype not in datatypes or shapes.is_empty():
            continue
        texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
        removed.append((info.layer, info.datatype, shapes.size() - texts, texts))
        shapes.clear()
    return removed


def label_digest(layout, top, indexes):
    count = 0
    digest = 0
    for index in indexes:
        iterator = top.begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            digest = (digest + hash((text.string, text.x, text.y))) & 0xFFFFFFFFFFFFFFFF
            count += 1
            iterator.next()
    return count, digest


def label_multiset(layout, top, indexes):
    labels = Counter()
    for index in indexes:
        iterator = top.begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            labels[(text.string, text.x, text.y)] += 1
            iterator.next()
    return labels


def compare(args):
    started = time.time()
    flat, flat_top = load(args.gds, args.top, "the layout")
    reference, reference_top = load(args.reference, args.top, "the reference")
    if abs(flat.dbu - reference.dbu) > 1e-12:
        raise SystemExit(f"FAIL gds xor: database units differ ({flat.dbu} and {reference.dbu})")
    failures = []

    # ports of a block that the layout holds as plain wires
    removed = []
    if args.dissolve:
        if flat.cell(args.dissolve) is not None:
            failures.append(f"the layout still holds cell {args.dissolve}")
        removed = dissolve(reference, args.dissolve, set(args.port_datatype))
        for layer, datatype, shapes, texts in removed:
            print(f"reference: {shapes} shapes and {texts} labels on {layer}/{datatype} drawn in {args.dissolve} "
                  f"itself are left out, as ports that the layout keeps only as metal")

    flat_counts = layer_counts(flat, flat_top)
    reference_counts = layer_counts(reference, reference_top)
    if not flat_counts:
        failures.append(f"the layout {args.gds} is empty under {args.top}")
    if not reference_counts:
        failures.append(f"the reference {args.reference} is empty under {args.top}")
    keys = sorted(set(flat_counts) | set(reference_counts))
    for key in keys:
        if key not in flat_counts or key not in reference_counts:
            side = "the layout" if key in flat_counts else "the reference"
            failures.append(f"{key[0]}/{key[1]} is present in {side} only")

    # flat boolean XOR of every layer held on both sides, tile by tile
    both = [key for key in keys if key in flat_counts and key in reference_counts
            and (flat_counts[key][0] or reference_counts[key][0])]
    processor = db.TilingProcessor()
    processor.dbu = flat.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    differences = {}
    script = []
    for number, key in enumerate(both):
        for name, layout, top, counts in (("a", flat, flat_top, flat_counts), ("b", reference, reference_top, reference_counts)):
            iterator = db.RecursiveShapeIterator(layout, top, counts[key][2])
            iterator.shape_flags = db.Shapes.SAll - db.Shapes.STexts
            processor.input(f"{name}{number}", iterator)
        differences[key] = db.Region()
        processor.output(f"x{number}", differences[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    if both:
        processor.queue(";\n".join(script))
        processor.execute("gds xor")

    # labels: string and position on every layer
    label_differences = {}
    for key in keys:
        if key not in flat_counts or key not in reference_counts:
            continue
        if not flat_counts[key][1] and not reference_counts[key][1]:
            continue
        if label_digest(flat, flat_top, flat_counts[key][2]) != label_digest(reference, reference_top, reference_counts[key][2]):
            flat_labels = label_multiset(flat, flat_top, flat_counts[key][2])
            reference_labels = label_multiset(reference, reference_top, reference_counts[key][2])
            label_differences[key] = (flat_labels - reference_labels, reference_labels - flat_labels)

    print(f"{'layer':>8} {'shapes':>10} {'reference':>10} {'labels':>9} {'reference':>9} {'xor':>6} {'xor um2':>12}")
    for key in keys:
        flat_shapes, flat_texts, _ = flat_counts.get(key, (0, 0, []))
        reference_shapes, reference_texts, _ = reference_counts.get(key, (0, 0, []))
        region = differences.get(key)
        if region is not None:
            region.merge()
        polygons = region.count() if region is not None else 0
        area = region.area() * flat.dbu * flat.dbu if region is not None else 0.0
        print(f"{key[0]:>4}/{key[1]:<3} {flat_shapes:>10} {reference_shapes:>10} {flat_texts:>9} {reference_texts:>9} "
              f"{polygons:>6} {area:>12.4f}")
        if polygons:
            boxes = " ".join(str(polygon.bbox().to_dtype(flat.dbu)) for polygon in list(region.each())[:5])
            failures.append(f"{key[0]}/{key[1]}: {polygons} polygons, {area:.4f} um2 differ, first at {boxes}")
        if key in label_differences:
            only_flat, only_reference = label_differences[key]
            sample = [f"+{name}@({x * flat.dbu:.3f},{y * flat.dbu:.3f})" for (name, x, y) in list(only_flat)[:3]]
            sample += [f"-{name}@({x * flat.dbu:.3f},{y * flat.dbu:.3f})" for (name, x, y) in list(only_reference)[:3]]
            failures.append(f"{key[0]}/{key[1]}: {sum(only_flat.values())} labels in the layout only, "
                            f"{sum(only_reference.values())} in the reference only ({' '.join(sample)})")

    print("compared: the merged polygons of every layer and datatype, flattened under the top cell, by XOR; "
          "the string and position of every label")
    print("not compared: shape counts (the layout draws the block's pins as wires), cell names and hierarchy, "
          "label size, rotation and font, and properties such as net and instance names")
    print(f"time {time.time() - started:.1f} s, {len(both)} layers in tiles of {args.tile} um on {args.threads} threads")
    if failures:
        for failure in failures:
            print(f"FAIL gds xor: {failure}")
        return 1
    print(f"PASS gds xor: {args.gds} and {args.reference} hold the same shapes on {len(both)} layers "
          f"and the same labels")
    return 0


def fault(args):
    layout, top = load(args.gds, args.top, "the layout")
    if args.empty:
        for cell in [layout.cell(index) for index in multiplicity(layout, top)]:
            cell.clear_shapes()
        top.clear_insts()
    else:
        layer, datatype = (int(value) for value in args.layer.split("/"))
        box = db.DBox(*args.box).to_itype(layout.dbu)
        index = layout.layer(layer, datatype)
        taken = db.Region(top.begin_shapes_rec_overlapping(index, box))
        if not taken.is_empty():
            raise SystemExit(f"fault: {args.layer} already holds shapes at {args.box}")
        top.shapes(index).insert(box)
        print(f"fault: one box {box.to_dtype(layout.dbu)} on {args.layer} in {args.top}")
    layout.write(args.out)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--gds", required=True)
    check.add_argument("--reference", required=True)
    check.add_argument("--top", required=True)
    check.add_argument("--dissolve", help="a cell of the reference whose own port shapes the layout holds as metal")
    check.add_argument("--port-datatype", type=int, action="append", default=[])
    check.add_argument("--tile", type=float, default=250.0)
    check.add_argument("--threads", type=int, default=4)
    plant = commands.add_parser("fault")
    plant.add_argument("--gds", required=True)
    plant.add_argument("--top", required=True)
    plant.add_argument("--layer")
    plant.add_argument("--box", type=float, nargs=4)
    plant.add_argument("--empty", action="store_true")
    plant.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "compare":
        return compare(args)
    if not args.empty and (args.layer is None or args.box is None):
        parser.error("fault needs --layer and --box, or --empty")
    return fault(args)


if __name__ == "__main__":
    sys.exit(main())
