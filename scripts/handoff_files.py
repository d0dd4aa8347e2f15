#!/usr/bin/env python3
import argparse
import filecmp
import hashlib
import os
import re
import sys


class HandoffError(Exception):
    pass


def gds(arguments):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(arguments.gds)
    problems = []
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [arguments.top]:
        problems.append(f"top cells {' '.join(tops)}, only {arguments.top} expected")

    counts = {}

    def placements(index):
        if index not in counts:
            cell = layout.cell(index)
            counts[index] = 1 if cell.is_top() else sum(
                parent.child_inst().size() * placements(parent.parent_cell_index()) for parent in cell.each_parent_inst())
        return counts[index]

    for name, wanted in [(name, 1) for name in arguments.once] + [tuple(item.split("=")) for item in arguments.cell]:
        cell = layout.cell(name)
        if cell is None:
            problems.append(f"no cell {name}")
            continue
        placed = placements(cell.cell_index())
        if placed != int(wanted):
            problems.append(f"cell {name} is placed {placed} times, {wanted} expected")
        if cell.bbox().empty():
            problems.append(f"cell {name} holds no shapes")
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)))
    if empty:
        problems.append(f"{len(empty)} empty cells, first {' '.join(empty[:5])}")
    for problem in problems:
        print(f"FAIL gds {arguments.gds}: {problem}")
    if problems:
        return 1
    print(f"PASS gds {arguments.gds}: one top cell {arguments.top}, {' '.join(arguments.once)} once, "
          + ", ".join(f"{item.split('=')[0]} {item.split('=')[1]} times" for item in arguments.cell)
          + f", {layout.cells()} cells")
    return 0


def spef_header(path):
    header = {}
    with open(path) as source:
        for line in source:
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                break
            match = re.match(r"^\*(\w+)\s+(.*)$", line.strip())
            if match:
                header[match.group(1)] = match.group(2).strip('"')
    return header


def spef(arguments):
    problems = []
    if not os.path.exists(arguments.signoff_def):
        raise HandoffError(f"no {arguments.signoff_def}: the sign-off run of {arguments.level} has not extracted this layout")
    if not filecmp.cmp(arguments.signoff_def, arguments.final_def, shallow=False):
        problems.append(f"{arguments.signoff_def} differs from {arguments.final_def}, so its parasitics are of another layout")
    units = {}
    for item in arguments.corner:
        corner, path = item.split("=", 1)
        header = spef_header(path)
        if header.get("DESIGN") != arguments.level:
            problems.append(f"{path}: design {header.get('DESIGN')}, not {arguments.level}")
        match = re.match(r"([0-9.]+)\s+PF", header.get("C_UNIT", ""))
        if not match or not header.get("R_UNIT"):
            problems.append(f"{path}: no C_UNIT in pF or no R_UNIT")
            continue
        units[corner] = (float(match.group(1)), header["R_UNIT"])
    if not problems:
        order = sorted(units, key=lambda corner: units[corner][0], reverse=True)
        if order != arguments.order:
            problems.append(f"capacitance scales {units}: the order {' '.join(order)} is not {' '.join(arguments.order)}")
    for problem in problems:
        print(f"FAIL spef {arguments.level}: {problem}")
    if problems:
        return 1
    print(f"PASS spef {arguments.level}: extracted from the final layout, capacitance units "
          + ", ".join(f"{corner} {units[corner][0]:g} pF" for corner in arguments.order))
    return 0


def verilog_ports(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise HandoffError(f"{path}: no module")
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(3), re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = [int(value) for value in width[1:-1].split(":")]
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return module.group(1), ports


def lef_pins(path):
    pins = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "PIN" and name is None:
            name = words[1]
            pins[name] = "SIGNAL"
        elif name and words[:1] == ["USE"]:
            pins[name] = words[1]
        elif name and words[:2] == ["END", name]:
            name = None
    return pins


def netlist(arguments):
    problems = []
    module, plain = verilog_ports(arguments.verilog)
    supplied_module, supplied = verilog_ports(arguments.pg_verilog)
    pins = lef_pins(arguments.lef)
    signals = {name for name, use in pins.items() if use == "SIGNAL"}
    supplies = {name for name, use in pins.items() if use in ("POWER", "GROUND")}
    if module != arguments.level or supplied_module != arguments.level:
        problems.append(f"modules {module} and {supplied_module}, not {arguments.level}")
    if plain != signals:
        problems.append(f"the netlist and the LEF differ in {sorted(plain ^ signals)[:5]}")
    if supplied != signals | supplies:
        problems.append(f"the netlist with supplies and the LEF differ in {sorted(supplied ^ (signals | supplies))[:5]}")
    if arguments.final and not filecmp.cmp(arguments.final, arguments.verilog, shallow=False):
        problems.append(f"{arguments.verilog} differs from the flow's {arguments.final}")
    for problem in problems:
        print(f"FAIL netlist {arguments.level}: {problem}")
    if problems:
        return 1
    print(f"PASS netlist {arguments.level}: {len(plain)} signal ports as in the LEF, and supply ports {' '.join(sorted(supplies))}")
    return 0


def manifest(arguments):
    entries = []
    for number, line in enumerate(open(arguments.entries), 1):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not all(fields):
            raise HandoffError(f"{arguments.entries}:{number}: unparsed line: {line.rstrip()}")
        entries.append(fields)
    listed = {name for name, _, _ in entries}
    present = set()
    for folder, _, files in os.walk(arguments.root):
        for name in files:
            present.add(os.path.relpath(os.path.join(folder, name), arguments.root))
    present.discard(os.path.basename(arguments.out))
    problems = [f"{name} is listed but missing" for name in sorted(listed - present)]
    problems += [f"{name} is in {arguments.root} but not listed" for name in sorted(present - listed)]
    for problem in problems:
        print(f"FAIL manifest: {problem}")
    if problems:
        return 1
    rows = []
    for name, rule, source in sorted(entries):
        path = os.path.join(arguments.root, name)
        digest = hashlib.sha1()
        with open(path, "rb") as content:
            for block in iter(lambda: content.read(1 << 20), b""):
                digest.update(block)
        rows.append((name, str(os.path.getsize(path)), digest.hexdigest(), rule, source))
    widths = [max(len(row[column]) for row in rows + [("file", "bytes", "sha1", "made by", "from")]) for column in range(4)]
    with open(arguments.out, "w") as output:
        output.write("Hand-off views of the GLDPC decoder slice, written by make handoff (scripts/handoff_files.py).\n\n")
        for row in [("file", "bytes", "sha1", "made by", "from")] + rows:
            output.write("  ".join(value.ljust(widths[column]) if column < 4 else value for column, value in enumerate(row)).rstrip() + "\n")
    print(f"wrote {arguments.out}: {len(rows)} files")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("gds")
    layout.add_argument("gds")
    layout.add_argument("--top", required=True)
    layout.add_argument("--once", action="append", default=[])
    layout.add_argument("--cell", action="append", default=[], help="NAME=COUNT")
    layout.add_argument("--allow-empty")
    parasitics = commands.add_parser("spef")
    parasitics.add_argument("--level", required=True)
    parasitics.add_argument("--final-def", required=True)
    parasitics.add_argument("--signoff-def", required=True)
    parasitics.add_argument("--corner", action="append", required=True, help="CORNER=SPEF")
    parasitics.add_argument("--order", nargs="+", required=True)
    netlists = commands.add_parser("netlist")
    netlists.add_argument("--level", required=True)
    netlists.add_argument("--verilog", required=True)
    netlists.add_argument("--pg-verilog", required=True)
    netlists.add_argument("--lef", required=True)
    netlists.add_argument("--final")
    listing = commands.add_parser("manifest")
    listing.add_argument("--root", required=True)
    listing.add_argument("--entries", required=True)
    listing.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return {"gds": gds, "spef": spef, "netlist": netlist, "manifest": manifest}[arguments.command](arguments)
    except HandoffError as error:
        print(f"FAIL {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
