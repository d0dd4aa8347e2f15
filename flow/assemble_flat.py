#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ SOURCE \S+)?) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$")
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) (DO \d+ BY \d+ STEP \d+ \d+ ;)$")
HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "UNITS")


class AssemblyError(Exception):
    pass


def fail(message):
    raise AssemblyError(message)


class Library:
    def __init__(self, paths):
        self.supplies = {}
        self.pins = {}
        self.layers = set()
        self.vias = set()
        self.via_layers = {}
        self.widths = {}
        self.routing = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = layer = via = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                keyword = words[0].upper()
                if keyword == "LAYER" and macro is None and len(words) == 2:
                    layer, via = words[1], None
                    self.layers.add(layer)
                elif keyword == "LAYER" and via is not None and len(words) >= 2:
                    self.via_layers[via].append(words[1])
                elif keyword == "TYPE" and layer is not None and words[1] == "ROUTING":
                    self.routing.add(layer)
                elif keyword == "WIDTH" and layer is not None and len(words) == 3 and words[2] == ";":
                    self.widths.setdefault(layer, round(float(words[1]) * 1000))
                elif keyword == "VIA" and macro is None and len(words) >= 2:
                    self.vias.add(words[1])
                    layer, via = None, words[1]
                    self.via_layers[via] = []
                elif keyword == "END" and len(words) == 2 and words[1] in (layer, via):
                    layer = via = None
                elif keyword == "MACRO":
                    macro = words[1]
                    self.supplies[macro] = {}
                    self.pins[macro] = set()
                elif macro and keyword == "PIN":
                    pin = words[1]
                    self.pins[macro].add(pin)
                elif macro and pin and keyword == "USE" and words[1] in ("POWER", "GROUND"):
                    self.supplies[macro][pin] = words[1]
                elif macro and keyword == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None


class Def:
    def __init__(self, path):
        self.path = path
        self.file = open(path)
        self.header = []
        self.line_number = 0

    def lines(self):
        for line in self.file:
            self.line_number += 1
            yield line

    def where(self):
        return f"{self.path}:{self.line_number}"


def records(reader, section):
    tokens = []
    for line in reader.lines():
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words != ["END", section]:
                fail(f"{reader.where()}: {line.strip()} inside {section}")
            return
        if not tokens and words[0] != "-":
            fail(f"{reader.where()}: a {section} statement starts with {words[0]}")
        tokens.extend(words)
        if words[-1] == ";":
            if tokens.count(";") != 1:
                fail(f"{reader.where()}: more than one ';' in a {section} statement")
            yield tokens[:-1]
            tokens = []
    fail(f"{reader.where()}: the file ends inside {section}")


def next_section(reader, wanted, header=False):
    for line in reader.lines():
        words = line.split()
        if not words:
            continue
        if words[0] == wanted:
            if len(words) != 3 or words[2] != ";":
                fail(f"{reader.where()}: {line.strip()}")
            return int(words[1])
        if not header:
            fail(f"{reader.where()}: '{line.strip()}' before {wanted} is not handled")
        reader.header.append(line.rstrip("\n"))
    fail(f"{reader.path}: no {wanted} section")


def point(tokens, index, dx, dy, where):
    if tokens[index + 3] != ")":
        fail(f"{where}: a point with more than two values ({' '.join(tokens[index:index + 5])})")
    x, y = tokens[index + 1], tokens[index + 2]
    if x != "*":
        x = str(int(x) + dx)
    if y != "*":
        y = str(int(y) + dy)
    return ["(", x, y, ")"]


# DEF 5.8 regular wiring: layer, then points, via names and RECT offsets, which are relative to the point before them
def regular_statement(tokens, library, vias, dx, dy, where):
    if tokens[0] not in library.layers:
        fail(f"{where}: wiring on {tokens[0]}, which no LEF defines")
    if len(tokens) < 5 or tokens[1] != "(":
        fail(f"{where}: wiring on {tokens[0]} does not start with a point")
    out = [tokens[0]]
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            out += point(tokens, index, dx, dy, where)
            index += 4
        elif token == "RECT":
            offsets = tokens[index + 1:index + 7]
            if len(offsets) != 6 or offsets[0] != "(" or offsets[5] != ")":
                fail(f"{where}: RECT without four offsets")
            for value in offsets[1:5]:
                int(value)
            out += ["RECT"] + offsets
            index += 7
        elif token in vias:
            out.append(token)
            index += 1
        else:
            fail(f"{where}: {token} in regular wiring is not handled")
    return out


# DEF 5.8 special wiring: layer, width, an optional shape, then points and via names, all absolute
def special_statement(tokens, library, vias, dx, dy, where):
    if tokens[0] not in library.layers:
        fail(f"{where}: special wiring on {tokens[0]}, which no LEF defines")
    int(tokens[1])
    out = tokens[:2]
    index = 2
    if tokens[index:index + 2] == ["+", "SHAPE"]:
        out += tokens[index:index + 3]
        index += 3
    if index >= len(tokens) or tokens[index] != "(":
        fail(f"{where}: special wiring on {tokens[0]} does not start with a point")
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            out += point(tokens, index, dx, dy, where)
            index += 4
        elif token in vias:
            out.append(token)
            index += 1
        else:
            fail(f"{where}: {token} in special wiring is not handled")
    return out


class Net:
    def __init__(self, tokens, where):
        if len(tokens) < 2:
            fail(f"{where}: empty net statement")
        self.name = tokens[1]
        self.where = where
        self.connections = []
        self.attributes = []
        self.wiring = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                fail(f"{where}: connection of net {self.name} is not read")
            self.connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        statement = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and tokens[index + 1] == "USE" and statement is None:
                self.attributes.append(("USE", tokens[index + 2]))
                index += 3
            elif token == "+" and tokens[index + 1] == "ROUTED":
                statement = []
                self.wiring.append(statement)
                index += 2
            elif token == "NEW" and statement is not None:
                statement = []
                self.wiring.append(statement)
                index += 1
            elif statement is not None and not (token == "+" and tokens[index + 1] != "SHAPE"):
                statement.append(token)
                index += 1
            else:
                fail(f"{where}: '{' '.join(tokens[index:index + 3])}' in net {self.name} is not handled")


# points of regular wiring that lie on a layer, with * resolved and vias changing the layer
def layer_points(statements, layer, via_layers):
    found = []
    for statement in statements:
        current = statement[0]
        x = y = None
        index = 1
        while index < len(statement):
            token = statement[index]
            if token == "(":
                x = x if statement[index + 1] == "*" else int(statement[index + 1])
                y = y if statement[index + 2] == "*" else int(statement[index + 2])
                if current == layer:
                    found.append((x, y))
                index += 4
            elif token == "RECT":
                index += 7
            else:
                layers = via_layers.get(token, [])
                if current in layers:
                    other = [name for name in layers if name != current and name in via_layers["__metal__"]]
                    if len(other) != 1:
                        fail(f"via {token} joins {' '.join(layers)}, which is not read")
                    current = other[0]
                    if current == layer:
                        found.append((x, y))
                index += 1
    return found


# The router ends each level's wire somewhere inside the partition pin, so the two are joined inside the
# pin's own shape by a wire of the layer's default width; the shape itself stays as a RECT of the net.
def bridge(net, rectangle, top_wiring, block_wiring, library):
    layer, x1, y1, x2, y2 = rectangle
    via_layers = dict(library.via_layers, __metal__=library.routing)

    def inside(points):
        return [(x, y) for x, y in points if x1 <= x <= x2 and y1 <= y <= y2]

    top_points = inside(layer_points(top_wiring, layer, via_layers))
    block_points = inside(layer_points(block_wiring, layer, via_layers))
    if not top_wiring or not block_wiring:
        return None
    if not top_points or not block_points:
        fail(f"net {net}: no wire of {'the slice' if not top_points else 'the partition'} ends inside its pin shape")
    (px, py), (qx, qy) = min(((a, b) for a in top_points for b in block_points),
                             key=lambda pair: (abs(pair[0][0] - pair[1][0]) + abs(pair[0][1] - pair[1][1]), pair))
    if (px, py) == (qx, qy):
        return None
    half = library.widths[layer] // 2
    if min(px, qx) - half < x1 or max(px, qx) + half > x2 or min(py, qy) - half < y1 or max(py, qy) + half > y2:
        fail(f"net {net}: a {layer} wire from ({px} {py}) to ({qx} {qy}) would leave the pin shape")
    statement = [layer, "(", str(px), str(py), ")"]
    if qx != px:
        statement += ["(", str(qx), "*", ")"]
    if qy != py:
        statement += ["(", "*", str(qy), ")"]
    return statement


def write_net(out, name, connections, attributes, wiring):
    groups = [" ".join(f"( {first} {second} )" for first, second in connections[start:start + 6])
              for start in range(0, len(connections), 6)]
    out.write(f"    - {name} " + "\n      ".join(groups) if groups else f"    - {name}")
    for key, value in attributes:
        out.write(f" + {key} {value}")
    for number, statement in enumerate(wiring):
        out.write(f"\n      + ROUTED {' '.join(statement)}" if number == 0 else f"\n      NEW {' '.join(statement)}")
    out.write(" ;\n")


class Pin:
    def __init__(self, tokens, where):
        self.name = tokens[1]
        self.net = None
        self.special = False
        self.ports = []
        shapes = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                fail(f"{where}: {tokens[index]} in pin {self.name} is not handled")
            key = tokens[index + 1]
            if key == "NET":
                self.net = tokens[index + 2]
                index += 3
            elif key == "SPECIAL":
                self.special = True
                index += 2
            elif key in ("DIRECTION", "USE"):
                index += 3
            elif key == "PORT":
                shapes = []
                index += 2
            elif key == "LAYER" and shapes is not None:
                values = tokens[index + 3:index + 11]
                if len(values) != 8 or values[0] != "(" or values[3] != ")" or values[4] != "(" or values[7] != ")":
                    fail(f"{where}: shape of pin {self.name} is not read")
                shapes.append((tokens[index + 2], int(values[1]), int(values[2]), int(values[5]), int(values[6])))
                index += 11
            elif key in ("FIXED", "PLACED") and shapes is not None:
                if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                    fail(f"{where}: location of pin {self.name} is not read")
                if tokens[index + 6] != "N":
                    fail(f"{where}: pin {self.name} is placed {tokens[index + 6]}, only N is handled")
                self.ports.append((int(tokens[index + 3]), int(tokens[index + 4]), shapes))
                shapes = None
                index += 7
            else:
                fail(f"{where}: '+ {key}' in pin {self.name} is not handled")
        if self.net is None or not self.ports or shapes is not None:
            fail(f"{where}: pin {self.name} has no net or an unplaced port")

    def rectangles(self, dx, dy):
        for x, y, shapes in self.ports:
            for layer, x1, y1, x2, y2 in shapes:
                yield layer, x + x1 + dx, y + y1 + dy, x + x2 + dx, y + y2 + dy, x + dx, y + dy


def format_pin(tokens):
    text = "    " + " ".join(tokens[:2])
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] in ("PORT", "LAYER", "FIXED", "PLACED"):
            indent = "      " if tokens[index + 1] == "PORT" else "        "
            text += "\n" + indent + "+"
        else:
            text += " +" if tokens[index] == "+" else f" {tokens[index]}"
        index += 1
    return text + " ;\n"


def read_header(reader, lines, allowed):
    values = {}
    rows = []
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in allowed:
            fail(f"{reader.path}: '{line.strip()}' is not handled")
        if words[0] == "ROW":
            rows.append(line.strip())
        elif words[0] not in ("TRACKS", "GCELLGRID"):
            values[words[0]] = " ".join(words[1:])
    return values, rows


def read_vias(reader):
    vias = {}
    for tokens in records(reader, "VIAS"):
        vias[tokens[1]] = tokens
    return vias


def supply_connections(special_nets, components, instance, library, level):
    hits = []
    block_pins = {}
    for net in special_nets:
        for first, second in net.connections:
            if first == "PIN":
                continue
            if first == "*":
                matched = [name for name, macro in components.items() if second in library.pins.get(macro, ())]
            else:
                if first not in components:
                    fail(f"{level} special net {net.name} names an unknown instance {first}")
                matched = [first]
            for name in matched:
                macro = components[name]
                if name == instance:
                    block_pins.setdefault(second, []).append(net.name)
                    continue
                if second not in library.supplies.get(macro, {}):
                    fail(f"{level} special net {net.name} reaches {name} pin {second}, which is no supply pin of {macro}")
                hits.append((name, second, net.name))
    return hits, block_pins


def read_upf(path):
    text = open(path).read().replace("\\\n", " ")
    domains = {}
    scope = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["create_power_domain"]:
            name = words[1]
            match = re.search(r"-elements\s+\{([^}]*)\}", line)
            domains[name] = {"elements": match.group(1).split() if match else []}
            if "-include_scope" in words:
                scope = name
        elif words[:1] == ["set_domain_supply_net"]:
            name = words[1]
            if name not in domains:
                fail(f"{path}: supply of an undeclared domain {name}")
            power = re.search(r"-primary_power_net\s+(\S+)", line)
            ground = re.search(r"-primary_ground_net\s+(\S+)", line)
            if not power or not ground:
                fail(f"{path}: domain {name} without a primary power and ground net")
            domains[name]["POWER"] = power.group(1)
            domains[name]["GROUND"] = ground.group(1)
    if scope is None or any("POWER" not in domain for domain in domains.values()):
        fail(f"{path}: no domain of the top scope, or a domain without supplies")
    return domains, scope


def assemble(args):
    library = Library(args.lef)
    instance = args.instance
    summary = []

    # top level, held in memory
    top = Def(args.top_def)
    next_section(top, "VIAS", header=True)
    top_values, top_rows = read_header(top, top.header, HEADER_KEYS + ("DESIGN", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"))
    top_vias = read_vias(top)
    next_section(top, "COMPONENTS")
    top_components = {}
    top_component_lines = []
    placement = None
    for tokens in records(top, "COMPONENTS"):
        match = COMPONENT.match(" ".join(tokens) + " ;")
        if not match:
            fail(f"{top.where()}: component '{' '.join(tokens)}' is not handled")
        name, macro = match.group(1), match.group(2)
        if name in top_components:
            fail(f"{top.where()}: component {name} twice")
        top_components[name] = macro
        if name == instance:
            placement = (int(match.group(5)), int(match.group(6)), match.group(7))
        else:
            top_component_lines.append(" ".join(tokens))
    if placement is None:
        fail(f"{args.top_def}: no component {instance}")
    dx, dy, orient = placement
    if orient != "N":
        fail(f"{instance} is placed {orient}, only N is handled")
    next_section(top, "PINS")
    top_pins = list(records(top, "PINS"))
    next_section(top, "SPECIALNETS")
    top_special = [Net(tokens, top.where()) for tokens in records(top, "SPECIALNETS")]
    next_section(top, "NETS")
    top_nets = [Net(tokens, top.where()) for tokens in records(top, "NETS")]
    extra = [line.strip() for line in top.lines() if line.strip() and line.strip() != "END DESIGN"]
    if extra:
        fail(f"{args.top_def}: '{extra[0]}' after NETS is not handled")

    # block header, rows and vias
    block = Def(args.block_def)
    next_section(block, "VIAS", header=True)
    block_values, block_rows = read_header(block, block.header,
                                           HEADER_KEYS + ("DESIGN", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"))
    for key in HEADER_KEYS:
        if block_values.get(key) != top_values.get(key):
            fail(f"{key} differs: {block_values.get(key)} in the block, {top_values.get(key)} at the top")
    die = [int(value) for value in re.findall(r"-?\d+", top_values["DIEAREA"])]
    block_die = [int(value) for value in re.findall(r"-?\d+", block_values["DIEAREA"])]
    if len(die) != 4 or len(block_die) != 4 or block_die[:2] != [0, 0]:
        fail("a die area that is not a rectangle from the origin is not handled")
    if dx + block_die[2] > die[2] or dy + block_die[3] > die[3] or dx < die[0] or dy < die[1]:
        fail(f"{instance} at ({dx}, {dy}) does not fit in the die")
    block_name = block_values["DESIGN"].rstrip(" ;")
    if top_components[instance] != block_name:
        fail(f"{instance} is a {top_components[instance]}, the block DEF holds {block_name}")
    block_vias = read_vias(block)
    vias = dict(top_vias)
    for name, tokens in block_vias.items():
        if name in vias and vias[name] != tokens:
            fail(f"via {name} has two definitions")
        vias[name] = tokens
    via_names = set(vias) | library.vias

    temporary = args.out + ".tmp"
    out = open(temporary, "w")
    for key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
        out.write(f"{key} {top_values[key]}\n")
    for line in top_rows:
        out.write(line + "\n")
    row_names = {line.split()[1] for line in top_rows}
    for line in block_rows:
        match = ROW.match(line)
        if not match:
            fail(f"{args.block_def}: row '{line}' is not handled")
        name = f"{instance}.{match.group(1)}"
        if name in row_names:
            fail(f"row {name} twice")
        out.write(f"ROW {name} {match.group(2)} {int(match.group(3)) + dx} {int(match.group(4)) + dy} "
                  f"{match.group(5)} {match.group(6)}\n")
    for line in top.header:
        if line.split()[:1] in (["TRACKS"], ["GCELLGRID"]):
            out.write(line.strip() + "\n")
    out.write(f"VIAS {len(vias)} ;\n")
    for name in sorted(vias):
        out.write("    " + " ".join(vias[name]) + " ;\n")
    out.write("END VIAS\n")

    # components: the top's but the block, then the block's at its offset
    declared = next_section(block, "COMPONENTS")
    out.write(f"COMPONENTS {len(top_component_lines) + declared} ;\n")
    for line in top_component_lines:
        out.write(f"    {line} ;\n")
    block_components = {}
    for tokens in records(block, "COMPONENTS"):
        match = COMPONENT.match(" ".join(tokens) + " ;")
        if not match:
            fail(f"{block.where()}: component '{' '.join(tokens)}' is not handled")
        name, macro = f"{instance}.{match.group(1)}", match.group(2)
        if name in top_components or name in block_components:
            fail(f"{block.where()}: component {name} twice")
        if macro not in library.supplies:
            fail(f"{block.where()}: {macro} is in no LEF")
        if match.group(7) not in ORIENTS:
            fail(f"{block.where()}: orientation {match.group(7)} is not read")
        block_components[name] = macro
        out.write(f"    - {name} {macro}{match.group(3)} + {match.group(4)} "
                  f"( {int(match.group(5)) + dx} {int(match.group(6)) + dy} ) {match.group(7)} ;\n")
    if len(block_components) != declared:
        fail(f"{args.block_def}: {len(block_components)} components where the section declares {declared}")
    out.write("END COMPONENTS\n")

    # pins: the top's are the ports, the block's join the nets on them
    next_section(block, "PINS")
    block_pins = {}
    for tokens in records(block, "PINS"):
        pin = Pin(tokens, block.where())
        block_pins[pin.name] = pin
    out.write(f"PINS {len(top_pins)} ;\n")
    for tokens in top_pins:
        out.write(format_pin(tokens))
    out.write("END PINS\n")

    library.pins[block_name] = set(block_pins)
    top_pin_nets = {}
    for net in top_nets:
        for first, second in net.connections:
            if first == instance:
                if second not in block_pins:
                    fail(f"top net {net.name} reaches {instance} pin {second}, which the block DEF does not hold")
                if block_pins[second].special:
                    fail(f"top net {net.name} reaches the supply pin {second}")
                if second in top_pin_nets:
                    fail(f"{instance} pin {second} is on two top nets")
                top_pin_nets[second] = net.name
            elif first != "PIN" and first not in top_components:
                fail(f"top net {net.name} names an unknown instance {first}")
    joins = {}
    for pin in block_pins.values():
        if pin.special:
            continue
        if pin.name not in top_pin_nets:
            fail(f"block pin {pin.name} is on no top net")
        if joins.setdefault(pin.net, top_pin_nets[pin.name]) != top_pin_nets[pin.name]:
            fail(f"block net {pin.net} joins two top nets")

    # special nets: the block's supplies join the top nets on the block's supply pins
    next_section(block, "SPECIALNETS")
    block_special = [Net(tokens, block.where()) for tokens in records(block, "SPECIALNETS")]
    top_hits, supply_pins = supply_connections(top_special, top_components, instance, library, "top")
    block_hits, _ = supply_connections(block_special, {name[len(instance) + 1:]: macro
                                                       for name, macro in block_components.items()},
                                       None, library, "block")
    special_joins = {}
    for name in supply_pins:
        if not block_pins[name].special:
            fail(f"a top special net reaches the signal pin {name} of {instance}")
    for pin in block_pins.values():
        if not pin.special:
            continue
        nets = supply_pins.get(pin.name, [])
        if len(nets) != 1:
            fail(f"{instance} supply pin {pin.name} is on {len(nets)} top special nets")
        special_joins[pin.net] = nets[0]
    top_special_names = {net.name for net in top_special}
    hits = defaultdict(list)
    for name, pin_name, net_name in top_hits:
        hits[(name, pin_name)].append(net_name)
    for name, pin_name, net_name in block_hits:
        if net_name not in special_joins:
            fail(f"block special net {net_name} has no supply pin on a top special net")
        hits[(f"{instance}.{name}", pin_name)].append(special_joins[net_name])
    for net in block_special:
        for first, second in net.connections:
            if first == "PIN" and block_pins.get(second, None) is None:
                fail(f"block special net {net.name} names a pin {second} that the block DEF does not hold")

    # every supply pin of every cell on exactly one net, the net of its domain
    domains, scope = read_upf(args.upf)
    element_domain = {element: name for name, domain in domains.items() for element in domain["elements"]}
    wrong = []
    counts = Counter()
    connections = defaultdict(list)
    for components in (top_components, block_components):
        for name, macro in components.items():
            if name == instance:
                continue
            domain = domains[element_domain.get(name.split(".")[0], scope)]
            for pin_name, use in sorted(library.supplies[macro].items()):
                nets = hits.get((name, pin_name), [])
                if len(nets) != 1:
                    wrong.append(f"{name} pin {pin_name} is on {len(nets)} nets {' '.join(nets)}")
                elif nets[0] != domain[use]:
                    wrong.append(f"{name} pin {pin_name} is on {nets[0]}, its domain's {use.lower()} net is {domain[use]}")
                else:
                    connections[nets[0]].append((name, pin_name))
                    counts[(nets[0], "block" if components is block_components else "top")] += 1
    if wrong:
        fail(f"{len(wrong)} supply pins are wrong: " + "; ".join(wrong[:10]))

    out.write(f"SPECIALNETS {len(top_special)} ;\n")
    for net in top_special:
        wiring = [special_statement(statement, library, via_names, 0, 0, net.where) for statement in net.wiring]
        block_statements = 0
        for block_net in block_special:
            if special_joins.get(block_net.name) != net.name:
                continue
            for statement in block_net.wiring:
                wiring.append(special_statement(statement, library, via_names, dx, dy, block_net.where))
                block_statements += 1
            for pin in block_pins.values():
                if pin.net != block_net.name:
                    continue
                for layer, x1, y1, x2, y2, _, _ in pin.rectangles(dx, dy):
                    if (x2 - x1) >= (y2 - y1):
                        if (y1 + y2) % 2:
                            fail(f"pin {pin.name} has a shape of odd height")
                        middle = (y1 + y2) // 2
                        wiring.append([layer, str(y2 - y1), "(", str(x1), str(middle), ")", "(", str(x2), "*", ")"])
                    else:
                        if (x1 + x2) % 2:
                            fail(f"pin {pin.name} has a shape of odd width")
                        middle = (x1 + x2) // 2
                        wiring.append([layer, str(x2 - x1), "(", str(middle), str(y1), ")", "(", "*", str(y2), ")"])
                    counts[(net.name, "pin shapes")] += 1
        counts[(net.name, "block wiring")] = block_statements
        explicit = [connection for connection in net.connections if connection[0] == "PIN"]
        write_net(out, net.name, explicit + connections[net.name], net.attributes, wiring)
    out.write("END SPECIALNETS\n")
    for net in block_special:
        if net.name not in special_joins:
            fail(f"block special net {net.name} joins no top special net")

    # nets: the block's renamed at its offset, each joined one merged into the top net
    declared = next_section(block, "NETS")
    joined_nets = set(joins)
    out.write(f"NETS {len(top_nets) + declared - len(joined_nets)} ;\n")
    held = defaultdict(list)
    top_net_names = {net.name for net in top_nets}
    block_count = 0
    for tokens in records(block, "NETS"):
        net = Net(tokens, block.where())
        block_count += 1
        renamed = []
        for first, second in net.connections:
            if first == "PIN":
                if block_pins.get(second) is None or block_pins[second].net != net.name:
                    fail(f"{block.where()}: block net {net.name} names pin {second}, which is not on it")
                continue
            if f"{instance}.{first}" not in block_components:
                fail(f"{block.where()}: block net {net.name} names an unknown instance {first}")
            renamed.append((f"{instance}.{first}", second))
        wiring = [regular_statement(statement, library, via_names, dx, dy, block.where()) for statement in net.wiring]
        if net.name in joined_nets:
            held[joins[net.name]].append((renamed, wiring))
            continue
        name = f"{instance}.{net.name}"
        if name in top_net_names:
            fail(f"net {name} twice")
        write_net(out, name, renamed, net.attributes, wiring)
    if block_count != declared:
        fail(f"{args.block_def}: {block_count} nets where the section declares {declared}")
    missing = joined_nets - {name for name in joined_nets if joins[name] in held}
    if missing:
        fail(f"block nets {' '.join(sorted(missing))} of the block pins are not in the block's NETS")

    pin_shapes = defaultdict(list)
    pin_rectangles = defaultdict(list)
    for pin in block_pins.values():
        if pin.special:
            continue
        for layer, x1, y1, x2, y2, x, y in pin.rectangles(dx, dy):
            pin_shapes[joins[pin.net]].append([layer, "(", str(x), str(y), ")", "RECT",
                                               "(", str(x1 - x), str(y1 - y), str(x2 - x), str(y2 - y), ")"])
            pin_rectangles[joins[pin.net]].append((layer, x1, y1, x2, y2))
    bridges = 0
    for net in top_nets:
        connections_out = [connection for connection in net.connections if connection[0] != instance]
        wiring = [regular_statement(statement, library, via_names, 0, 0, net.where) for statement in net.wiring]
        top_wiring = list(wiring)
        block_side = []
        for renamed, block_wiring in held.get(net.name, []):
            connections_out += renamed
            wiring += block_wiring
            block_side += block_wiring
        for rectangle in pin_rectangles.get(net.name, []):
            statement = bridge(net.name, rectangle, top_wiring, block_side, library)
            if statement:
                wiring.append(statement)
                bridges += 1
        wiring += pin_shapes.get(net.name, [])
        write_net(out, net.name, connections_out, net.attributes, wiring)
    out.write("END NETS\nEND DESIGN\n")
    extra = [line.strip() for line in block.lines() if line.strip() and line.strip() != "END DESIGN"]
    if extra:
        fail(f"{args.block_def}: '{extra[0]}' after NETS is not handled")
    out.close()

    signal_pins = sum(1 for pin in block_pins.values() if not pin.special)
    summary += [
        f"components {len(top_component_lines) + len(block_components)}",
        f"components_top {len(top_component_lines)}",
        f"components_block {len(block_components)}",
        f"nets {len(top_nets) + block_count - len(joined_nets)}",
        f"nets_top {len(top_nets)}",
        f"nets_block {block_count}",
        f"nets_joined {len(joined_nets)}",
        f"pins_joined {signal_pins}",
        f"supply_pins_joined {len(block_pins) - signal_pins}",
        f"pin_shapes {sum(len(shapes) for shapes in pin_shapes.values())}",
        f"pin_bridges {bridges}",
        f"rows {len(top_rows) + len(block_rows)}",
        f"vias {len(vias)}",
    ]
    for net in top_special:
        summary.append(f"special_connections {net.name} {len(connections[net.name])}")
        summary.append(f"special_connections_top {net.name} {counts[(net.name, 'top')]}")
        summary.append(f"special_connections_block {net.name} {counts[(net.name, 'block')]}")
        summary.append(f"special_pin_shapes {net.name} {counts[(net.name, 'pin shapes')]}")
    os.replace(temporary, args.out)
    with open(args.summary, "w") as file:
        file.write("\n".join(summary) + "\n")
    print("\n".join(summary))


MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;#]", re.MULTILINE)


def link_netlists(args):
    top = open(args.top_netlist).read()
    block = open(args.block_netlist).read()
    top_modules = MODULE.findall(top)
    block_modules = MODULE.findall(block)
    for name, modules in ((args.top_netlist, top_modules), (args.block_netlist, block_modules)):
        repeated = sorted(module for module, count in Counter(modules).items() if count > 1)
        if repeated:
            fail(f"{name} defines {' '.join(repeated)} more than once")
    if args.block not in block_modules:
        fail(f"{args.block_netlist} does not define {args.block}")
    both = sorted(set(top_modules) & set(block_modules))
    if both:
        fail(f"both netlists define {' '.join(both)}")
    instances = re.findall(rf"^\s*{re.escape(args.block)}\s+(\S+)\s*\(", top, re.MULTILINE)
    if instances != [args.instance]:
        fail(f"{args.top_netlist} instantiates {args.block} as {' '.join(instances) or 'nothing'}, not once as {args.instance}")
    temporary = args.out + ".tmp"
    with open(temporary, "w") as out:
        out.write(top if top.endswith("\n") else top + "\n")
        out.write(block)
    os.replace(temporary, args.out)
    print(f"netlist: {args.out} with {len(top_modules) + len(block_modules)} modules, "
          f"{args.block} from {args.block_netlist} under {args.instance}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("def")
    layout.add_argument("--top-def", required=True)
    layout.add_argument("--block-def", required=True)
    layout.add_argument("--instance", required=True)
    layout.add_argument("--lef", action="append", default=[])
    layout.add_argument("--upf", required=True)
    layout.add_argument("--out", required=True)
    layout.add_argument("--summary", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("--top-netlist", required=True)
    netlist.add_argument("--block-netlist", required=True)
    netlist.add_argument("--block", required=True)
    netlist.add_argument("--instance", required=True)
    netlist.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "def":
            assemble(args)
        else:
            link_netlists(args)
    except (AssemblyError, ValueError, IndexError) as error:
        if os.path.exists(args.out + ".tmp"):
            os.remove(args.out + ".tmp")
        sys.exit(f"assemble: {error}")


if __name__ == "__main__":
    main()
