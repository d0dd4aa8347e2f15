#!/usr/bin/env python3
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="a kit cell with a Metal1 sliver beside it, to break a width rule")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.create_cell("fault")
    top.insert(db.CellInstArray(layout.cell(arguments.cell).cell_index(), db.Trans()))

    # Metal1 is GDS layer 8/0; 0.10 um is below its minimum width of 0.16 um
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(db.DBox(-5.0, 0.0, -4.9, 2.0))
    layout.write(arguments.out)


if __name__ == "__main__":
    main()
