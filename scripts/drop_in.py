#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import tomllib
from decimal import Decimal, InvalidOperation

GENERATOR = "# written by scripts/drop_in.py extract from "
NANOMETRES = 1000
EDGES = ("south", "west", "north", "east")
SUPPLY_USES = ("POWER", "GROUND")
HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN")

# Statements read and dropped because they place nothing: antenna figures, the equivalent macro and the
# pins' electrical links to their supplies and neighbours. Every other unknown statement fails.
MACRO_SKIPPED = ("EEQ",)
PIN_SKIPPED = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
               "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
               "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "TAPERRULE", "NETEXPR",
               "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


class FootprintError(Exception):
    pass


def length(text, where):
    try:
        value = Decimal(text) * NANOMETRES
    except InvalidOperation:
        raise FootprintError(f"{where}: {text} is not a number")
    if value != value.to_integral_value():
        raise FootprintError(f"{where}: {text} um is off the 0.001 um grid")
    return int(value)


def microns(value):
    return f"{Decimal(value) / NANOMETRES:.3f}"


def rect_text(rect):
    return " ".join(microns(value) for value in rect)


class Tokens:
    def __init__(self, path):
        self.path = path
        self.words = []
        for number, line in enumerate(open(path), 1):
            text = line.split("#", 1)[0].replace(";", " ; ")
            self.words += [(word, number) for word in text.split()]
        self.index = 0

    def done(self):
        return self.index >= len(self.words)

    def peek(self):
        if self.done():
            raise FootprintError(f"{self.path}: the file ends inside a statement")
        return self.words[self.index][0]

    def take(self):
        if self.done():
            raise FootprintError(f"{self.path}: the file ends inside a statement")
        word = self.words[self.index]
        self.index += 1
        return word

    def statement(self):
        # the words up to the semicolon
        words = []
        while True:
            word, _ = self.take()
            if word == ";":
                return words
            words.append(word)


def read_geometry(tokens, owner, rects):
    layer = None
    while True:
        word, line = tokens.take()
        where = f"{tokens.path}:{line}"
        if word == "END":
            return
        words = tokens.statement()
        if word == "LAYER" and len(words) == 1:
            layer = words[0]
        elif word == "RECT" and len(words) == 4:
            if layer is None:
                raise FootprintError(f"{where}: RECT of {owner} before any LAYER")
            x1, y1, x2, y2 = (length(value, where) for value in words)
            rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise FootprintError(f"{where}: {' '.join([word] + words)} in {owner} is not read")


def read_pin(tokens, name):
    pin = {"direction": "-", "use": "SIGNAL", "rects": []}
    while True:
        word, line = tokens.take()
        where = f"{tokens.path}:{line}"
        if word == "END":
            closing, _ = tokens.take()
            if closing != name:
                raise FootprintError(f"{where}: END {closing} inside pin {name}")
            return pin
        if word == "PORT":
            read_geometry(tokens, f"pin {name}", pin["rects"])
            continue
        words = tokens.statement()
        if word == "DIRECTION" and words:
            pin["direction"] = "_".join(words)
        elif word == "USE" and len(words) == 1:
            pin["use"] = words[0]
        elif word not in PIN_SKIPPED:
            raise FootprintError(f"{where}: {' '.join([word] + words)} in pin {name} is not read")


def read_macro(tokens, name, footprint):
    macro = footprint["macro"]
    macro["name"] = name
    origin = (0, 0)
    while True:
        word, line = tokens.take()
        where = f"{tokens.path}:{line}"
        if word == "END":
            closing, _ = tokens.take()
            if closing != name:
                raise FootprintError(f"{where}: END {closing} inside macro {name}")
            break
        if word == "PIN":
            pin_name, _ = tokens.take()
            if pin_name in footprint["pins"]:
                raise FootprintError(f"{where}: pin {pin_name} is defined twice")
            footprint["pins"][pin_name] = read_pin(tokens, pin_name)
            continue
        if word == "OBS":
            read_geometry(tokens, "the obstructions", footprint["obstructions"])
            continue
        words = tokens.statement()
        if word == "CLASS" and words:
            macro["class"] = "_".join(words)
        elif word == "FOREIGN" and len(words) in (1, 3, 4):
            offset = [microns(length(value, where)) for value in words[1:3]] or ["0.000", "0.000"]
            macro["foreign"] = " ".join([words[0]] + offset + words[3:])
        elif word == "ORIGIN" and len(words) == 2:
            origin = tuple(length(value, where) for value in words)
            macro["origin"] = " ".join(microns(value) for value in origin)
        elif word == "SIZE" and len(words) == 3 and words[1] == "BY":
            footprint["die"] = (length(words[0], where), length(words[2], where))
        elif word == "SYMMETRY" and words:
            macro["symmetry"] = "_".join(sorted(words))
        elif word not in MACRO_SKIPPED:
            raise FootprintError(f"{where}: {' '.join([word] + words)} in macro {name} is not read")

    if footprint["die"] is None:
        raise FootprintError(f"{tokens.path}: macro {name} has no SIZE")

    # shapes are moved by ORIGIN, so that they are measured from the die's lower left corner
    def shift(rect):
        return rect[0], rect[1] + origin[0], rect[2] + origin[1], rect[3] + origin[0], rect[4] + origin[1]

    for pin in footprint["pins"].values():
        pin["rects"] = sorted(shift(rect) for rect in pin["rects"])
    footprint["obstructions"] = sorted(shift(rect) for rect in footprint["obstructions"])


def empty_footprint():
    return {"die": None, "pins": {}, "obstructions": [],
            "macro": {"name": "-", "class": "-", "foreign": "-", "origin": "0.000 0.000", "symmetry": "-"}}


def read_lef(path):
    tokens = Tokens(path)
    footprint = empty_footprint()
    macros = 0
    while not tokens.done():
        word, line = tokens.take()
        where = f"{path}:{line}"
        if word == "MACRO":
            macros += 1
            read_macro(tokens, tokens.take()[0], footprint)
        elif word == "UNITS":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.take()
            if tokens.take()[0] != "UNITS":
                raise FootprintError(f"{where}: UNITS is not closed")
        elif word == "END" and tokens.take()[0] == "LIBRARY":
            if not tokens.done():
                raise FootprintError(f"{where}: text after END LIBRARY")
        elif word in HEADER_STATEMENTS:
            tokens.statement()
        else:
            raise FootprintError(f"{where}: {word} outside the macro is not read")
    if macros != 1:
        raise FootprintError(f"{path}: {macros} macros, one expected")
    for name, pin in footprint["pins"].items():
        if not pin["rects"]:
            raise FootprintError(f"{path}: pin {name} has no shape")
    return footprint


def edge_of(rects, die):
    width, height = die
    left = min(rect[1] for rect in rects)
    bottom = min(rect[2] for rect in rects)
    right = max(rect[3] for rect in rects)
    top = max(rect[4] for rect in rects)
    touched = [edge for edge, hit in zip(EDGES, (bottom == 0, left == 0, top == height, right == width)) if hit]
    centre = ((left + right) / 2, (bottom + top) / 2)
    if len(touched) != 1:
        return "+".join(touched) or "inside", centre
    return touched[0], centre if touched[0] in ("south", "north") else centre[::-1]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def signal_pins(footprint):
    return {name: pin for name, pin in footprint["pins"].items() if pin["use"] not in SUPPLY_USES}


def pin_order(footprint):
    # signal pins by edge, west to east on south and north, south to north on west and east
    places = {}
    for name, pin in signal_pins(footprint).items():
        edge, key = edge_of(pin["rects"], footprint["die"])
        places.setdefault(edge, []).append((key, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in places.items()}


def extract(arguments):
    footprint = read_lef(arguments.lef)
    digest = hashlib.sha1(open(arguments.lef, "rb").read()).hexdigest()
    source = f"the hand-off LEF of release {arguments.release}" if arguments.release else arguments.lef
    rows = [GENERATOR + source,
            f"# {os.path.basename(arguments.lef)} sha1 {digest}, lengths in um from the die's lower left corner",
            "", "# die width height", f"die {microns(footprint['die'][0])} {microns(footprint['die'][1])}",
            "", "# macro field value"]
    rows += [f"macro {field} {value}" for field, value in footprint["macro"].items()]

    rows += ["", "# signal pin direction use layer x1 y1 x2 y2"]
    for name, pin in sorted(signal_pins(footprint).items(), key=lambda item: natural(item[0])):
        rows += [f"signal {name} {pin['direction']} {pin['use']} {rect[0]} {rect_text(rect[1:])}" for rect in pin["rects"]]

    rows += ["", "# order edge position pin"]
    for edge, names in sorted(pin_order(footprint).items()):
        rows += [f"order {edge} {position} {name}" for position, name in enumerate(names, 1)]

    rows += ["", "# supply pin direction use layer x1 y1 x2 y2"]
    for name, pin in sorted(footprint["pins"].items()):
        if pin["use"] in SUPPLY_USES:
            rows += [f"supply {name} {pin['direction']} {pin['use']} {rect[0]} {rect_text(rect[1:])}" for rect in pin["rects"]]

    rows += ["", "# obstruction layer x1 y1 x2 y2"]
    rows += [f"obstruction {rect[0]} {rect_text(rect[1:])}" for rect in footprint["obstructions"]]
    open(arguments.out, "w").write("\n".join(rows) + "\n")

    signals = len(signal_pins(footprint))
    print(f"wrote {arguments.out}: die {microns(footprint['die'][0])} x {microns(footprint['die'][1])}, {signals} signal pins, "
          f"{len(footprint['pins']) - signals} supply pins, {len(footprint['obstructions'])} obstructions")
    return 0


def read_reference(path):
    lines = open(path).read().split("\n")
    if not lines[0].startswith(GENERATOR):
        raise FootprintError(f"{path} does not begin with the line of scripts/drop_in.py extract")
    footprint = empty_footprint()
    order = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        kind = fields[0]
        if kind == "die" and len(fields) == 3:
            footprint["die"] = (length(fields[1], where), length(fields[2], where))
        elif kind == "macro" and len(fields) >= 3 and fields[1] in footprint["macro"]:
            footprint["macro"][fields[1]] = " ".join(fields[2:])
        elif kind in ("signal", "supply") and len(fields) == 9:
            name, direction, use = fields[1:4]
            if (kind == "supply") != (use in SUPPLY_USES):
                raise FootprintError(f"{where}: a {kind} row with use {use}")
            pin = footprint["pins"].setdefault(name, {"direction": direction, "use": use, "rects": []})
            if (pin["direction"], pin["use"]) != (direction, use):
                raise FootprintError(f"{where}: pin {name} changes its direction or use")
            pin["rects"].append((fields[4], *(length(value, where) for value in fields[5:])))
        elif kind == "order" and len(fields) == 4 and fields[2].isdigit():
            order.setdefault(fields[1], []).append((int(fields[2]), fields[3]))
        elif kind == "obstruction" and len(fields) == 6:
            footprint["obstructions"].append((fields[1], *(length(value, where) for value in fields[2:])))
        else:
            raise FootprintError(f"{where}: unparsed line: {line}")
    if footprint["die"] is None:
        raise FootprintError(f"{path}: no die row")
    for pin in footprint["pins"].values():
        pin["rects"].sort()
    footprint["obstructions"].sort()

    # the order rows must be the order that the pins' own rows give
    listed = {edge: [name for _, name in sorted(rows)] for edge, rows in order.items()}
    if listed != pin_order(footprint):
        raise FootprintError(f"{path}: the order rows disagree with the signal rows")
    return footprint


def power_sources(config):
    # the configuration's own sources and those of the files that it includes, whose paths are from the root
    table = tomllib.load(open(config, "rb"))
    sources = dict(table.get("power", {}).get("sources", {}))
    included = table.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        for net, points in power_sources(path).items():
            if net in sources:
                raise FootprintError(f"{config}: the taps of {net} are given twice")
            sources[net] = points
    return sources


def read_taps(config):
    taps = {}
    for net, points in power_sources(config).items():
        for point in points:
            if len(point) != 3:
                raise FootprintError(f"{config}: tap {point} of {net} is not [layer, x, y]")
            taps.setdefault(net, []).append((point[0], *(length(repr(value), config) for value in point[1:])))
    if not taps:
        raise FootprintError(f"{config}: no [power] sources")
    return taps


def on_tap(rects, layer, x, y):
    return [rect for rect in rects if rect[0] == layer and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4]]


def shapes_text(rects):
    return "; ".join(f"{rect[0]} {rect_text(rect[1:])}" for rect in rects) or "none"


def compare(reference, new, taps, config):
    found = {"die": [], "macro": [], "signal pins": [], "pin order": [], "supply pins": [], "obstructions": []}

    def differ(group, subject, what, old, value):
        found[group].append(f"{subject}: {what}, reference {old}, new {value}")

    if reference["die"] != new["die"]:
        differ("die", "die", "size differs", " x ".join(microns(value) for value in reference["die"]),
               " x ".join(microns(value) for value in new["die"]))
    for field, value in reference["macro"].items():
        if new["macro"][field] != value:
            differ("macro", "macro", f"{field} differs", value, new["macro"][field])

    for name in sorted(set(reference["pins"]) | set(new["pins"])):
        old = reference["pins"].get(name)
        pin = new["pins"].get(name)
        supply = (old or pin)["use"] in SUPPLY_USES
        group, subject = ("supply pins", f"supply pin {name}") if supply else ("signal pins", f"pin {name}")
        if old is None or pin is None:
            differ(group, subject, "presence differs", "present" if old else "absent", "present" if pin else "absent")
            continue
        for field in ("direction", "use"):
            if old[field] != pin[field]:
                differ(group, subject, f"{field} differs", old[field], pin[field])
        if supply or pin["use"] in SUPPLY_USES:
            continue

        old_layers = sorted({rect[0] for rect in old["rects"]})
        layers = sorted({rect[0] for rect in pin["rects"]})
        if old_layers != layers:
            differ(group, subject, "layer differs", " ".join(old_layers), " ".join(layers))
        else:
            for layer in layers:
                old_rects = [rect[1:] for rect in old["rects"] if rect[0] == layer]
                rects = [rect[1:] for rect in pin["rects"] if rect[0] == layer]
                if old_rects != rects:
                    differ(group, subject, f"rectangles on {layer} differ", "; ".join(map(rect_text, old_rects)),
                           "; ".join(map(rect_text, rects)))
        old_edge = edge_of(old["rects"], reference["die"])[0]
        edge = edge_of(pin["rects"], new["die"])[0]
        if old_edge != edge:
            differ(group, subject, "edge differs", old_edge, edge)

    # positions along each edge among the pins that both LEFs put on it
    old_order = pin_order(reference)
    order = pin_order(new)
    for edge in sorted(old_order):
        common = set(old_order[edge]) & set(order.get(edge, []))
        old_names = [name for name in old_order[edge] if name in common]
        names = [name for name in order.get(edge, []) if name in common]
        for position, (old_name, name) in enumerate(zip(old_names, names), 1):
            if old_name != name:
                differ("pin order", f"pin order {edge}", f"position {position} differs", old_name, name)

    # each tap must land on the same shapes of its net in both LEFs
    tap_count = 0
    if taps is not None:
        supplies = {name for name, pin in reference["pins"].items() if pin["use"] in SUPPLY_USES}
        for net in sorted(set(taps) - supplies):
            found["supply pins"].append(f"tap net {net} of {config} is no supply pin of the reference")
        for net in sorted(supplies - set(taps)):
            found["supply pins"].append(f"supply pin {net} has no tap in {config}")
        for net in sorted(supplies & set(taps)):
            pin = new["pins"].get(net)
            if pin is None or pin["use"] not in SUPPLY_USES:
                continue
            for layer, x, y in taps[net]:
                tap_count += 1
                point = f"{layer} {microns(x)} {microns(y)}"
                old_rects = on_tap(reference["pins"][net]["rects"], layer, x, y)
                rects = on_tap(pin["rects"], layer, x, y)
                if not old_rects:
                    found["supply pins"].append(f"supply pin {net}: the reference has no shape at tap {point}")
                elif old_rects != rects:
                    differ("supply pins", f"supply pin {net}", f"shapes at tap {point} differ", shapes_text(old_rects),
                           shapes_text(rects))

    for layer in sorted({rect[0] for rect in reference["obstructions"] + new["obstructions"]}):
        old_rects = [rect for rect in reference["obstructions"] if rect[0] == layer]
        rects = [rect for rect in new["obstructions"] if rect[0] == layer]
        if old_rects != rects:
            differ("obstructions", f"obstruction {layer}", "rectangles differ", shapes_text(old_rects), shapes_text(rects))
    return found, tap_count


def check(arguments):
    reference = read_reference(arguments.reference)
    new = read_lef(arguments.lef)
    taps = read_taps(arguments.taps) if arguments.taps else None
    found, tap_count = compare(reference, new, taps, arguments.taps)

    lines = [line for group in found.values() for line in group]
    for line in lines:
        print(f"FAIL drop-in: {line}")
    if lines:
        counts = ", ".join(f"{group} {len(group_lines)}" for group, group_lines in found.items())
        print(f"FAIL drop-in: {len(lines)} difference{'s' if len(lines) != 1 else ''} of {arguments.lef} "
              f"against {arguments.reference} ({counts})")
        return 1

    order = pin_order(reference)
    edges = ", ".join(f"{edge} {len(names)}" for edge, names in sorted(order.items()))
    supplies = len(reference["pins"]) - len(signal_pins(reference))
    supply_text = (f"{supplies} supply pins on the reference's shapes at {tap_count} taps of {arguments.taps}" if taps is not None
                   else f"{supplies} supply pins by name only, no taps given")
    print(f"PASS drop-in: {arguments.lef} against {arguments.reference}: die {microns(reference['die'][0])} x "
          f"{microns(reference['die'][1])}, {len(signal_pins(reference))} signal pins with their shapes, pin order ({edges}), "
          f"{supply_text}, obstructions on {len({rect[0] for rect in reference['obstructions']})} layers")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    extracting = commands.add_parser("extract")
    extracting.add_argument("--lef", required=True)
    extracting.add_argument("--out", required=True)
    extracting.add_argument("--release", help="the release whose hand-off LEF this is, for the first line")
    checking = commands.add_parser("check")
    checking.add_argument("--reference", required=True)
    checking.add_argument("--lef", required=True)
    checking.add_argument("--taps", help="sign-off configuration whose [power] sources are the chip's taps")
    arguments = parser.parse_args()
    try:
        return extract(arguments) if arguments.command == "extract" else check(arguments)
    except (FootprintError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL drop-in: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
