#!/usr/bin/env python3
"""Layer density of a GDS from the kit's density deck, over the whole die and in 800 x 800 um windows."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# the deck's names of the layers in its whole-die table, and the rules that judge its windows
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
WINDOW_RULES = {
    "Activ": ("AFil.g2", "AFil.g3"),
    "Metal1": ("M1Fil.h", "M1Fil.k"), "Metal2": ("M2Fil.h", "M2Fil.k"), "Metal3": ("M3Fil.h", "M3Fil.k"),
    "Metal4": ("M4Fil.h", "M4Fil.k"), "Metal5": ("M5Fil.h", "M5Fil.k"),
}
# GDS layers counted with their filler datatype, as the deck counts them
GDS_LAYERS = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DENSITY = re.compile(r"(\w+)\s+Density % =\s*([\d.]+)%\s+\[(?:Min = ([\d.]+)%)?,?\s*(?:Max = ([\d.]+)%)?\]")
COMPLETE = "Completed running Density checks"
WINDOW_UM = 800.0
STEP_UM = 400.0


class Failure(Exception):
    pass


def whole_die(log):
    text = log.read_text(errors="replace")
    if COMPLETE not in text:
        raise Failure(f"{log}: the deck did not finish ('{COMPLETE}' is missing)")
    figures = {}
    for match in DENSITY.finditer(text):
        name, value, low, high = match.groups()
        figures[name] = (float(value), float(low) if low else None, float(high) if high else None)
    missing = [name for name in LAYERS if name not in figures]
    if missing:
        raise Failure(f"{log}: no whole-die density of {', '.join(missing)}")
    executed = set(re.findall(r"Executing rule (\S+)", text))
    unrun = [rule for rules in WINDOW_RULES.values() for rule in rules if rule not in executed]
    if unrun:
        raise Failure(f"{log}: window rules {', '.join(unrun)} did not run")
    return figures


def window_violations(lyrdb):
    root = ElementTree.parse(lyrdb).getroot()
    found = {}
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'\"")
        ratio = None
        for value in item.iter("value"):
            match = re.search(r"ratio_percent\s*:\s*([\d.]+)", value.text or "")
            if match:
                ratio = float(match.group(1))
        if ratio is None:
            raise Failure(f"{lyrdb}: an item of {rule} gives no ratio")
        found.setdefault(rule, []).append(ratio)
    return found


def windows(die):
    import klayout.db as db

    def starts(low, high):
        if high - low <= WINDOW_UM:
            return [low]
        found = []
        at = low
        while at + WINDOW_UM <= high + 1e-6:
            found.append(at)
            at += STEP_UM
        if found[-1] + WINDOW_UM < high - 1e-6:
            found.append(high - WINDOW_UM)
        return found
    return [db.DBox(x, y, min(x + WINDOW_UM, die.right), min(y + WINDOW_UM, die.top))
            for x in starts(die.left, die.right) for y in starts(die.bottom, die.top)]


def measured_windows(gds, top_name):
    """Lowest and highest density over the windows of each layer that has window rules."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{gds} has no cell {top_name}")
    die = top.dbbox()
    boxes = windows(die)
    result = {}
    for name, number in GDS_LAYERS.items():
        ratios = []
        for box in boxes:
            clip = box.to_itype(layout.dbu)
            region = db.Region()
            for datatype in (0, 22):
                index = layout.find_layer(number, datatype)
                if index is not None:
                    region += db.Region(top.begin_shapes_rec_overlapping(index, clip))
            area = (region & db.Region(clip)).area() * layout.dbu * layout.dbu
            ratios.append(area / (box.width() * box.height()) * 100.0)
        result[name] = (min(ratios), max(ratios))
    return len(boxes), result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=Path, required=True, help="log of the kit's density deck")
    parser.add_argument("--lyrdb", type=Path, required=True, help="report of the kit's density deck")
    parser.add_argument("--gds", type=Path, help="measure every window of the GDS too")
    parser.add_argument("--top")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        for path in (args.log, args.lyrdb):
            if not path.is_file():
                raise Failure(f"{path} is missing")
        figures = whole_die(args.log)
        violations = window_violations(args.lyrdb)
        measured = measured_windows(args.gds, args.top) if args.gds else None
    except (Failure, OSError, ElementTree.ParseError) as error:
        print(f"FAIL density: {error}")
        return 1

    lines = [f"density of {args.lyrdb.name} by the kit's deck; windows of {WINDOW_UM:g} x {WINDOW_UM:g} um"]
    if measured:
        lines[0] += f", {measured[0]} windows stepped {STEP_UM:g} um measured on {args.gds.name}"
    lines.append(f"{'layer':<10} {'die %':>6} {'die min':>8} {'die max':>8}  {'window rules':<18} "
                 f"{'windows below':>13} {'lowest %':>9} {'windows above':>13}" + ("  measured min-max %" if measured else ""))
    bring_up = []
    for name in LAYERS:
        value, low, high = figures[name]
        rules = WINDOW_RULES.get(name)
        row = f"{name:<10} {value:6.2f} {low if low is not None else '-':>8} {high if high is not None else '-':>8}  "
        if rules:
            below = violations.get(rules[0], [])
            above = violations.get(rules[1], [])
            row += (f"{'/'.join(rules):<18} {len(below):13d} {min(below) if below else '-':>9} {len(above):13d}")
            if measured:
                row += f"  {measured[1][name][0]:6.2f}-{measured[1][name][1]:.2f}"
        else:
            row += f"{'none':<18} {'-':>13} {'-':>9} {'-':>13}"
        lines.append(row)
        if (low is not None and value < low) or (rules and violations.get(rules[0])):
            bring_up.append(name)
    lines.append("kit density rules violated: " + (", ".join(f"{rule} ({len(found)})" for rule, found in sorted(violations.items()))
                                                  if violations else "none"))
    lines.append("layers that fill must bring up: " + (" ".join(bring_up) if bring_up else "none"))
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
