#!/usr/bin/env python3
import argparse
import re
import sys

OPEN = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
VOLTAGE_MAP = re.compile(r"^\s*voltage_map\s*\(\s*\"?(\w+)\"?\s*,\s*([0-9.eE+-]+)\s*\)\s*;")


class LibertyError(Exception):
    pass


def groups(lines):
    # each line with its index and its enclosing groups as (kind, name) pairs
    path = []
    for index, line in enumerate(lines):
        opening = OPEN.match(line)
        if opening:
            path.append((opening.group(1), opening.group(2)))
            yield index, tuple(path), "open"
            continue
        if CLOSE.match(line):
            if not path:
                raise LibertyError(f"line {index + 1}: closing brace outside every group")
            yield index, tuple(path), "close"
            path.pop()
            continue
        if "{" in line or "}" in line:
            raise LibertyError(f"line {index + 1}: unparsed braces: {line.strip()}")
        yield index, tuple(path), "line"
    if path:
        raise LibertyError(f"group {path[-1]} is not closed")


def read_supplies(path):
    supplies = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise LibertyError(f"{path}:{number}: unparsed line: {line.rstrip()}")
        supplies[fields[0]] = (fields[1], fields[2])
    if not supplies:
        raise LibertyError(f"{path}: no port")
    return supplies


def pin_supply(kind, name, supplies):
    if kind == "pin":
        if name not in supplies:
            raise LibertyError(f"pin {name} is not a port of the database")
        return supplies[name]
    bits = {supply for port, supply in supplies.items() if port.split("[")[0] == name}
    if len(bits) != 1:
        raise LibertyError(f"bus {name} has {len(bits)} supplies")
    return bits.pop()


def annotate(arguments):
    lines = open(arguments.input).read().split("\n")
    supplies = read_supplies(arguments.supplies)
    nominal = None
    for line in lines:
        match = re.match(r"^\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", line)
        if match:
            nominal = float(match.group(1))
    if nominal is None:
        raise LibertyError(f"{arguments.input}: no nom_voltage")
    grounds = set(arguments.ground)
    nets = arguments.power + arguments.ground

    mapped = {VOLTAGE_MAP.match(line).group(1) for line in lines if VOLTAGE_MAP.match(line)}
    declared = set()
    insert_after = {}
    last_map = None
    cell_open = None
    last_pg_close = None
    for index, path, event in groups(lines):
        if event == "line" and len(path) == 1 and VOLTAGE_MAP.match(lines[index]):
            last_map = index
        if event == "open" and path[-1][0] == "cell":
            cell_open = index
        if event == "open" and path[-1][0] == "pg_pin":
            declared.add(path[-1][1])
        if event == "close" and path[-1][0] == "pg_pin":
            last_pg_close = index
        if event == "open" and path[-1][0] in ("pin", "bus") and len(path) >= 2 and path[-2][0] in ("cell", "bus"):
            power, ground = pin_supply(path[-1][0], path[-1][1], supplies)
            indent = re.match(r"^(\s*)", lines[index]).group(1) + "  "
            insert_after.setdefault(index, []).extend([
                f'{indent}related_power_pin : "{power}";',
                f'{indent}related_ground_pin : "{ground}";',
            ])
    if cell_open is None:
        raise LibertyError(f"{arguments.input}: no cell")
    if last_map is None:
        raise LibertyError(f"{arguments.input}: no voltage_map")

    new_maps = [f'  voltage_map("{net}", {0.0 if net in grounds else nominal:.2f});' for net in nets if net not in mapped]
    insert_after.setdefault(last_map, []).extend(new_maps)
    new_pins = []
    for net in nets:
        if net in declared:
            continue
        pg_type = "primary_ground" if net in grounds else "primary_power"
        new_pins += [f'    pg_pin("{net}") {{', f"      pg_type : {pg_type};", f'      voltage_name : "{net}";', "    }"]
    insert_after.setdefault(last_pg_close if last_pg_close is not None else cell_open, []).extend(new_pins)

    with open(arguments.output, "w") as output:
        for index, line in enumerate(lines):
            if index == 0 and line.startswith("/*"):
                output.write(line + "\n")
                output.write("/* supply pins and each pin's supply added by scripts/handoff_liberty.py */\n")
                continue
            output.write(line + ("\n" if index < len(lines) - 1 else ""))
            for extra in insert_after.get(index, []):
                output.write(extra + "\n")
    print(f"annotated {arguments.output}: {len(new_maps)} voltage maps and {len(new_pins) // 4} supply pins added")
    return 0


def check(arguments):
    lines = open(arguments.liberty).read().split("\n")
    supplies = read_supplies(arguments.supplies) if arguments.supplies else None
    mapped = {VOLTAGE_MAP.match(line).group(1) for line in lines if VOLTAGE_MAP.match(line)}
    pg_types = {}
    pins = {}
    cells = []
    for index, path, event in groups(lines):
        kind = path[-1][0] if path else None
        if event == "open" and kind == "cell":
            cells.append(path[-1][1])
        if event == "open" and kind in ("pin", "bus") and len(path) >= 2 and path[-2][0] in ("cell", "bus"):
            pins[(kind, path[-1][1])] = {}
        if event == "line" and kind in ("pin", "bus", "pg_pin"):
            attribute = ATTRIBUTE.match(lines[index])
            if not attribute:
                continue
            if kind == "pg_pin" and attribute.group(1) == "pg_type":
                pg_types[path[-1][1]] = attribute.group(2)
            if kind in ("pin", "bus") and attribute.group(1) in ("related_power_pin", "related_ground_pin"):
                pins[(kind, path[-1][1])][attribute.group(1)] = attribute.group(2)

    problems = []
    if len(cells) != 1:
        problems.append(f"{len(cells)} cells, one expected")
    for net in arguments.require:
        if net not in pg_types:
            problems.append(f"no pg_pin {net}")
        if net not in mapped:
            problems.append(f"no voltage_map for {net}")
    for (kind, name), attributes in sorted(pins.items()):
        power = attributes.get("related_power_pin")
        ground = attributes.get("related_ground_pin")
        if pg_types.get(power) != "primary_power":
            problems.append(f"{kind} {name}: related_power_pin {power} is no primary_power pg_pin")
        if pg_types.get(ground) != "primary_ground":
            problems.append(f"{kind} {name}: related_ground_pin {ground} is no primary_ground pg_pin")
        if supplies is not None and kind == "pin":
            if name not in supplies:
                problems.append(f"pin {name} is not a port of the database")
            elif supplies[name] != (power, ground):
                problems.append(f"pin {name}: supplies {power} and {ground}, the database gives {' and '.join(supplies[name])}")
    bits = {name for kind, name in pins if kind == "pin"}
    if supplies is not None:
        for port in sorted(set(supplies) - bits):
            problems.append(f"port {port} has no pin")
    for problem in problems:
        print(f"FAIL liberty {arguments.liberty}: {problem}")
    if problems:
        return 1
    related = sorted({attributes["related_power_pin"] for attributes in pins.values()})
    print(f"PASS liberty {arguments.liberty}: {len(bits)} pins, pg_pins {' '.join(sorted(pg_types))}, "
          f"related power {' '.join(related)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    adding = commands.add_parser("annotate")
    adding.add_argument("input")
    adding.add_argument("output")
    adding.add_argument("--supplies", required=True)
    adding.add_argument("--power", action="append", required=True)
    adding.add_argument("--ground", action="append", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("liberty")
    checking.add_argument("--supplies")
    checking.add_argument("--require", action="append", default=[])
    arguments = parser.parse_args()
    try:
        return annotate(arguments) if arguments.command == "annotate" else check(arguments)
    except LibertyError as error:
        print(f"FAIL liberty: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
