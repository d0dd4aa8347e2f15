"""Stream a level's final DEF to GDS and fill its cells from their own GDS files.

Every LEF macro of the DEF becomes a cell of its own name.  Each --gds file
then supplies the layout of the cells that it holds, with the cells below
them, which are matched by name: a cell that is already filled must have the
same shapes and instances, so no cell is held twice.  A cell named by
--reference is left empty, as a reference that the level above or the
sign-off run fills from the block's own GDS.  Any other cell left empty
stops the script unless --allow-empty matches its name.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def options(lyt, lefs):
    tech = db.Technology()
    tech.load(lyt)
    load = tech.load_layout_options
    config = load.lefdef_config
    # paths in the technology count from the DEF's folder, so the layer map and every LEF get full paths
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt)), config.map_file)
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    # cells get the macros' names and no LEF geometry, the GDS files give their layout
    config.macro_resolution_mode = 2
    return load


def signature(cell):
    layout = cell.layout()
    counts = tuple(sorted(((layout.get_info(index).layer, layout.get_info(index).datatype), cell.shapes(index).size())
                          for index in layout.layer_indexes() if cell.shapes(index).size()))
    return counts, cell.child_instances(), cell.bbox().to_s()


class Filler:
    def __init__(self, target):
        self.target = target
        self.layers = {}
        self.filled = set()

    def layer(self, source, index):
        info = source.get_info(index)
        key = (info.layer, info.datatype, info.name)
        if key not in self.layers:
            self.layers[key] = self.target.layer(info)
        return self.layers[key]

    def cell(self, source, source_cell):
        name = source_cell.name
        target_cell = self.target.cell(name)
        if target_cell is None:
            target_cell = self.target.create_cell(name)
        elif target_cell.cell_index() in self.filled or not target_cell.is_empty():
            if signature(target_cell) != signature(source_cell):
                sys.exit(f"stream: cell {name} differs between the GDS files")
            return target_cell, False
        for index in source.layer_indexes():
            shapes = source_cell.shapes(index)
            if shapes.size():
                target_cell.shapes(self.layer(source, index)).insert(shapes)
        children = {}
        for child in source_cell.each_child_cell():
            child_cell = source.cell(child)
            children[child] = self.cell(source, child_cell)[0].cell_index()
        for instance in source_cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = children[instance.cell_index]
            target_cell.insert(array)
        self.filled.add(target_cell.cell_index())
        return target_cell, True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--layout", help="a GDS whose empty reference cells are filled, in place of --def")
    parser.add_argument("--lyt")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--reference", action="append", default=[])
    parser.add_argument("--allow-empty", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    if args.def_file:
        layout.read(args.def_file, options(args.lyt, args.lef))
    elif args.layout:
        layout.read(args.layout)
    else:
        sys.exit("stream: give --def or --layout")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: the DEF holds no cell {args.top}")
    if top.is_empty():
        sys.exit(f"stream: cell {args.top} is empty")

    # cells the DEF made for its macros, each filled once
    wanted = {cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in args.reference}
    filler = Filler(layout)
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        used = 0
        for name in sorted(wanted):
            source_cell = source.cell(name)
            if source_cell is None:
                continue
            if filler.cell(source, source_cell)[1]:
                used += 1
        print(f"stream: {used} cells from {path}")

    # cells that no GDS filled
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and cell.name not in args.reference
                   and not any(re.fullmatch(pattern, cell.name) for pattern in args.allow_empty))
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout: {' '.join(empty[:20])}")
    for name in args.reference:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"stream: no cell {name} to keep as a reference")
        print(f"stream: {name} kept as an empty reference")

    # the top cell alone, without library cells that nothing places
    unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for index in unused:
        layout.prune_cell(index, -1)
    if len(layout.top_cells()) != 1:
        sys.exit("stream: more than one top cell is left")
    # no time stamps in the library and cell headers, so that the same layout streams to the same bytes
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"stream: {args.out} with {layout.cells()} cells, top {args.top}")


if __name__ == "__main__":
    main()
