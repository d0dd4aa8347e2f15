#!/usr/bin/env python3
"""Write two small GDS files on the die of good.def: good.gds lies inside it, bad.gds has a row end cell whose NWell
reaches 0.24 um past the west edge."""

import argparse
import os

import klayout.db

HERE = os.path.dirname(os.path.abspath(__file__))
LAYERS = {"Activ": (1, 0), "Metal1": (8, 0), "NWell": (31, 0), "Metal5": (67, 0), "prBoundary": (189, 4)}


def die_of(path):
    with open(path) as source:
        for line in source:
            words = line.split()
            if words and words[0] == "DIEAREA":
                return [int(words[index]) / 1000 for index in (2, 3, 6, 7)]
    raise SystemExit(f"{path} has no DIEAREA")


def write(path, die, west_x):
    layout = klayout.db.Layout()
    layout.dbu = 0.001
    layer = {name: layout.layer(*number) for name, number in LAYERS.items()}

    # a four-site cell whose NWell reaches past its own outline, as the kit's cells do
    end_cell = layout.create_cell("row_end")
    end_cell.shapes(layer["prBoundary"]).insert(klayout.db.DBox(0, 0, 1.92, 3.78))
    end_cell.shapes(layer["NWell"]).insert(klayout.db.DBox(-0.24, 1.62, 2.16, 4.02))
    end_cell.shapes(layer["Activ"]).insert(klayout.db.DBox(0.30, 2.30, 1.62, 3.30))
    end_cell.shapes(layer["Metal1"]).insert(klayout.db.DBox(0, -0.22, 1.92, 0.22))

    # the end cells sit one level down, in a row
    row = layout.create_cell("row")
    east_x = die[2] - west_x - 1.92
    for x in (west_x, east_x):
        row.insert(klayout.db.DCellInstArray(end_cell.cell_index(), klayout.db.DTrans(x, 0)))
    row.shapes(layer["Metal1"]).insert(klayout.db.DBox(1.44, -0.22, die[2] - 1.44, 0.22))

    top = layout.create_cell("gldpc_core")
    top.insert(klayout.db.DCellInstArray(row.cell_index(), klayout.db.DTrans(0, 11.34)))
    top.shapes(layer["prBoundary"]).insert(klayout.db.DBox(*die))
    # a strap that ends on both sides of the die lies inside it
    top.shapes(layer["Metal5"]).insert(klayout.db.DBox(die[0], 32.92, die[2], 35.12))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for good.gds and bad.gds")
    parser.add_argument("--def", dest="def_file", default=os.path.join(HERE, "good.def"), help="DEF whose die is used")
    arguments = parser.parse_args()
    die = die_of(arguments.def_file)
    os.makedirs(arguments.out, exist_ok=True)
    write(os.path.join(arguments.out, "good.gds"), die, 1.44)
    write(os.path.join(arguments.out, "bad.gds"), die, 0.0)


if __name__ == "__main__":
    main()
