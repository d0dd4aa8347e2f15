#!/usr/bin/env python3
import argparse
import csv
import re
import sys

HEADER = "# written by scripts/pin_order.py from the final DEF of gldpc_slice and flow/pins/gldpc_slice.txt"
TOLERANCE = 0.005


class OrderError(Exception):
    pass


def expand(port):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
    if not match:
        return [port]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_order(path):
    order = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise OrderError(f"{path}:{number}: unparsed line: {line.rstrip()}")
        order += [(fields[0], bit) for bit in expand(fields[1])]
    return order


def read_table(path):
    # rows of the list-table: group, ports west to east, x of first and last pin
    rows = []
    row = None
    for line in open(path):
        if line.startswith("   * - "):
            row = [line[7:].strip()]
            rows.append(row)
        elif line.startswith("     - ") and row is not None:
            row.append(line[7:].strip())
        elif not line.strip():
            row = None
    if not rows or rows[0][:2] != ["Group", "Ports, west to east"]:
        raise OrderError(f"{path}: no pin table with the columns Group and Ports, west to east")
    groups = []
    for row in rows[1:]:
        if len(row) != 4:
            raise OrderError(f"{path}: row {row[0]} has {len(row)} cells, four expected")
        ports = [bit for port in row[1].split(",") for bit in expand(port.strip())]
        groups.append((row[0], ports, float(row[2]), float(row[3])))
    return groups


def read_def_pins(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise OrderError(f"{path}: no PINS section")
    pins = []
    for entry in section.group(1).split(";")[:-1]:
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not layer or not place:
            raise OrderError(f"{path}: pin {name.group(1)} has no layer shape or place")
        if place.group(3) != "N":
            raise OrderError(f"{path}: pin {name.group(1)} is placed {place.group(3)}, which is not read")
        x = (int(place.group(1)) + (int(layer.group(2)) + int(layer.group(4))) / 2) / scale
        y = (int(place.group(2)) + (int(layer.group(3)) + int(layer.group(5))) / 2) / scale
        pins.append((name.group(1).replace("\\", ""), direction, layer.group(1), x, y))
    return pins


def read_lef_pins(path):
    pins = {}
    name = None
    use = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "PIN" and len(words) == 2:
                name, use, layer = words[1], "SIGNAL", None
                pins[name] = {"rects": []}
            continue
        if words[:2] == ["END", name]:
            pins[name]["use"] = use
            name = None
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "DIRECTION":
            pins[name]["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pins[name]["rects"].append((layer, *[float(value) for value in words[1:5]]))
    signals = []
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["rects"]) != 1:
            raise OrderError(f"{path}: pin {name} has {len(pin['rects'])} shapes, one expected")
        layer, x1, y1, x2, y2 = pin["rects"][0]
        signals.append((name, pin.get("direction", ""), layer, (x1 + x2) / 2, y1))
    return signals


def write(arguments):
    order = read_order(arguments.order)
    pins = sorted(read_def_pins(arguments.def_file), key=lambda pin: pin[3])
    groups = dict((bit, group) for group, bit in order)
    if sorted(groups) != sorted(pin[0] for pin in pins):
        missing = sorted(set(groups) ^ {pin[0] for pin in pins})
        raise OrderError(f"the order and the DEF differ in {len(missing)} pins, first {missing[:5]}")
    with open(arguments.out, "w", newline="") as output:
        output.write(HEADER + "\n")
        table = csv.writer(output, lineterminator="\n")
        table.writerow(["position", "pin", "group", "direction", "layer", "x_um", "y_um"])
        for position, (name, direction, layer, x, y) in enumerate(pins, 1):
            table.writerow([position, name, groups[name], direction.lower(), layer, f"{x:.3f}", f"{y:.3f}"])
    print(f"wrote {arguments.out}: {len(pins)} pins")
    return 0


def check(arguments):
    pins = read_lef_pins(arguments.lef)
    problems = []
    south = [pin for pin in pins if pin[4] == 0.0]
    for name, _, _, _, y in pins:
        if y != 0.0:
            problems.append(f"pin {name} is not on the south edge (lowest y {y})")
    for name, _, layer, _, _ in pins:
        if layer != arguments.layer:
            problems.append(f"pin {name} is on {layer}, not {arguments.layer}")
    west_to_east = [pin[0] for pin in sorted(south, key=lambda pin: pin[3])]
    centre = {pin[0]: pin[3] for pin in pins}

    expected = [bit for _, bit in read_order(arguments.order)]
    if arguments.rst:
        groups = read_table(arguments.rst)
        documented = [bit for _, ports, _, _ in groups for bit in ports]
        if documented != expected:
            problems.append(f"{arguments.rst} and {arguments.order} give different orders")
        for group, ports, first, last in groups:
            for port, x in ((ports[0], first), (ports[-1], last)):
                if port in centre and abs(centre[port] - x) > TOLERANCE:
                    problems.append(f"{group}: {port} lies at x = {centre[port]:.3f}, the table gives {x:.2f}")
    if west_to_east != expected:
        for position, (found, wanted) in enumerate(zip(west_to_east, expected), 1):
            if found != wanted:
                problems.append(f"position {position}: {found} where the order has {wanted}")
                break
        if len(west_to_east) != len(expected):
            problems.append(f"{len(west_to_east)} pins on the south edge, the order has {len(expected)}")

    if arguments.csv:
        with open(arguments.csv) as source:
            if source.readline().rstrip("\n") != HEADER:
                problems.append(f"{arguments.csv} does not begin with its generator's line")
            rows = list(csv.DictReader(source))
        if [row["pin"] for row in rows] != west_to_east:
            problems.append(f"{arguments.csv} lists another order than the LEF")
        for row in rows:
            if row["pin"] in centre and abs(float(row["x_um"]) - centre[row["pin"]]) > TOLERANCE:
                problems.append(f"{arguments.csv}: {row['pin']} at x = {row['x_um']}, the LEF has {centre[row['pin']]:.3f}")

    for problem in problems:
        print(f"FAIL pin order {arguments.lef}: {problem}")
    if problems:
        return 1
    print(f"PASS pin order {arguments.lef}: {len(west_to_east)} signal pins on the south edge in the order of {arguments.order}"
          + (f", {arguments.rst}" if arguments.rst else "") + (f" and {arguments.csv}" if arguments.csv else ""))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write")
    writing.add_argument("--def", dest="def_file", required=True)
    writing.add_argument("--order", required=True)
    writing.add_argument("--out", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("lef")
    checking.add_argument("--order", required=True)
    checking.add_argument("--layer", required=True)
    checking.add_argument("--rst")
    checking.add_argument("--csv")
    arguments = parser.parse_args()
    try:
        return write(arguments) if arguments.command == "write" else check(arguments)
    except OrderError as error:
        print(f"FAIL pin order: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
