#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# IHP purposes and the metal layers' numbers
DRAWING = 0
PIN = 2
TEXT = 25
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

# Metal5, TopVia1 and TopMetal1: the partition's grid, which joins its supply pins
GRID_LAYERS = {67, 125, 126}
PWELL_BLOCK = (46, 21)

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;:.#=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        yield kind, match.group(kind)


class Stream:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def identifier(self):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        kind, value = self.items[self.position]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name, found {value!r}")
        self.position += 1
        return value


def bus_bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_verilog(path, top):
    """port bits in order, and instances as (cell, name, [(pin, [bits])])"""
    stream = Stream(open(path).read())
    while stream.peek() is not None:
        if stream.take() == "module" and stream.identifier() == top:
            break
    else:
        raise NetlistError(f"module {top} not found in {path}")
    stream.take("(")
    port_order = []
    while stream.peek() != ")":
        port_order.append(stream.identifier())
        if stream.peek() == ",":
            stream.take()
    stream.take(")")
    stream.take(";")

    ranges = {}
    directions = {}
    instances = []
    while True:
        word = stream.identifier()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            bounds = None
            if stream.peek() == "[":
                stream.take("[")
                high = int(stream.take())
                stream.take(":")
                low = int(stream.take())
                stream.take("]")
                bounds = (high, low)
            while True:
                name = stream.identifier()
                if word != "wire":
                    directions[name] = word
                if bounds:
                    ranges[name] = bounds
                if stream.take() == ";":
                    break
            continue
        if word in ("assign", "supply0", "supply1", "reg"):
            raise NetlistError(f"a '{word}' statement is not handled")
        cell = word
        if stream.peek() == "#":
            raise NetlistError(f"parameters on {cell} are not handled")
        name = stream.identifier()
        stream.take("(")
        connections = []
        while stream.peek() != ")":
            stream.take(".")
            pin = stream.identifier()
            stream.take("(")
            bits = []
            if stream.peek() != ")":
                bits = expression(stream, ranges)
            stream.take(")")
            connections.append((pin, bits))
            if stream.peek() == ",":
                stream.take()
        stream.take(")")
        stream.take(";")
        instances.append((cell, name, connections))

    ports = []
    for port in port_order:
        if port not in directions:
            raise NetlistError(f"port {port} has no direction")
        ports += bus_bits(port, *ranges[port]) if port in ranges else [port]
    return ports, instances


def expression(stream, ranges):
    if stream.peek() == "{":
        stream.take("{")
        bits = []
        while True:
            bits += expression(stream, ranges)
            if stream.take() == "}":
                return bits
    if stream.position < len(stream.items) and stream.items[stream.position][0] == "constant":
        value = stream.items[stream.position][1]
        raise NetlistError(f"constant {value} in a connection is not handled")
    name = stream.identifier()
    if stream.peek() == "[":
        stream.take("[")
        high = int(stream.take())
        low = high
        if stream.peek() == ":":
            stream.take(":")
            low = int(stream.take())
        stream.take("]")
        return bus_bits(name, high, low) if high != low else [f"{name}[{high}]"]
    if name in ranges:
        return bus_bits(name, *ranges[name])
    return [name]


def read_cdl_pins(path):
    pins = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0].upper() == ".SUBCKT":
            pins[fields[1]] = fields[2:]
    if not pins:
        raise NetlistError(f"no subcircuits in {path}")
    return pins


def read_lef_pins(path, macro):
    """pin names of one macro in file order, with the USE of each"""
    pins = []
    inside = False
    current = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[:2] == ["MACRO", macro]:
            inside = True
        elif inside and fields[:2] == ["END", macro]:
            break
        elif inside and fields[0] == "PIN":
            current = [fields[1], "SIGNAL"]
            pins.append(current)
        elif inside and current and fields[0] == "USE":
            current[1] = fields[1]
    if not pins:
        raise NetlistError(f"macro {macro} has no pins in {path}")
    return pins


def read_lef_ports(path, macro):
    """(pin, GDS layer, box in database units) for every port shape of one macro"""
    import klayout.db as db

    shapes = []
    inside = False
    pin = None
    layer = None
    for line in open(path):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif fields[:2] == ["END", macro]:
            break
        elif fields[0] == "PIN":
            pin = fields[1]
        elif fields[0] == "OBS":
            pin = None
        elif fields[0] == "LAYER":
            layer = METALS.get(fields[1])
        elif fields[0] == "RECT" and pin:
            if layer is None:
                raise NetlistError(f"pin {pin} has a shape on a layer that is not a metal")
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in fields[1:5])
            shapes.append((pin, layer, db.Box(x1, y1, x2, y2)))
    if not shapes:
        raise NetlistError(f"macro {macro} has no pin shapes in {path}")
    return shapes


def read_def_pins(path):
    """the DEF's pins with the USE of each"""
    pins = {}
    inside = False
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["PINS"]:
            inside = True
        elif fields[:2] == ["END", "PINS"]:
            break
        elif inside and fields[:1] == ["-"]:
            use = fields[fields.index("USE") + 1] if "USE" in fields else "SIGNAL"
            pins[fields[1]] = use
    if not pins:
        raise NetlistError(f"no pins in {path}")
    return pins


def read_upf(path):
    """supply ports, and the power and ground nets for each instance name (None for the scope)"""
    text = open(path).read().replace("\\\n", " ")
    ports = []
    elements = {}
    supplies = {}
    scope = None
    for line in text.splitlines():
        fields = line.replace("{", " ").replace("}", " ").split()
        if not fields:
            continue
        if fields[0] == "create_supply_port":
            ports.append(fields[1])
        elif fields[0] == "create_power_domain":
            domain = fields[1]
            if "-include_scope" in fields:
                scope = domain
            if "-elements" in fields:
                for element in fields[fields.index("-elements") + 1:]:
                    if element.startswith("-"):
                        break
                    elements[element] = domain
        elif fields[0] == "set_domain_supply_net":
            power = fields[fields.index("-primary_power_net") + 1]
            ground = fields[fields.index("-primary_ground_net") + 1]
            supplies[fields[1]] = (power, ground)
    if scope is None or scope not in supplies:
        raise NetlistError(f"{path} gives no supplies for the top scope")
    for domain in elements.values():
        if domain not in supplies:
            raise NetlistError(f"{path} gives no supplies for {domain}")
    domains = {element: supplies[domain] for element, domain in elements.items()}
    domains[None] = supplies[scope]
    return ports, domains


class Names:
    """SPICE names: ports keep theirs, other names lose the characters SPICE readers split on"""

    def __init__(self, kept):
        self.names = {name: name for name in kept}
        self.used = set(kept)

    def __call__(self, name):
        if name not in self.names:
            base = re.sub(r"[^A-Za-z0-9_]", "_", name)
            candidate = base
            suffix = 0
            while candidate in self.used:
                suffix += 1
                candidate = f"{base}_{suffix}"
            self.used.add(candidate)
            self.names[name] = candidate
        return self.names[name]


def write_schematic(arguments):
    ports, instances = read_verilog(arguments.verilog, arguments.top)
    cdl = read_cdl_pins(arguments.cdl)
    supplies, domains = read_upf(arguments.upf)
    def_ports = read_def_pins(arguments.def_file)
    signals = {name for name, use in def_ports.items() if use not in ("POWER", "GROUND")}
    if signals != set(ports):
        raise NetlistError(f"the DEF and the Verilog netlist differ in the ports "
                           f"{', '.join(sorted(signals ^ set(ports))[:5])}")
    supply_ports = [name for name in supplies if name in def_ports]
    extra = [name for name, use in def_ports.items() if use in ("POWER", "GROUND") and name not in supplies]
    if extra:
        raise NetlistError(f"supply pins {', '.join(extra)} of the DEF are not supply ports in the UPF")
    for name in supplies:
        if name not in def_ports:
            print(f"{name} is a supply port in the UPF without a pin in the DEF, so it is compared as a net")
    partition = read_lef_pins(arguments.lef, arguments.partition)
    partition_pins = [name for name, _ in partition]
    nets = Names(ports + supply_ports)
    devices = Names([])

    lines = [f"* {arguments.top} for LVS, written by scripts/lvs_slice.py from {arguments.verilog}, "
             f"{arguments.upf} and {arguments.def_file}",
             f".INCLUDE \"{arguments.cdl}\"",
             "",
             f".SUBCKT {arguments.partition} {' '.join(partition_pins)}",
             ".ENDS",
             "",
             f".SUBCKT {arguments.top} {' '.join(ports + supply_ports)}"]
    counts = collections.Counter()
    partition_nets = 0
    floating = 0
    for cell, name, connections in instances:
        power, ground = domains.get(name, domains[None])
        if cell == arguments.partition:
            pins = {}
            for pin, bits in connections:
                if len(bits) == 1 and pin in partition_pins:
                    pins[pin] = bits[0]
                    continue
                width = [entry for entry in partition_pins if entry.startswith(pin + "[")]
                if len(width) != len(bits):
                    raise NetlistError(f"{name}.{pin} has {len(bits)} bits, the abstract {len(width)}")
                ordered = sorted(width, key=lambda entry: -int(entry[len(pin) + 1:-1]))
                pins.update(zip(ordered, bits))
            for pin, use in partition:
                if use == "POWER":
                    pins[pin] = power
                elif use == "GROUND":
                    pins[pin] = ground
            order = partition_pins
            partition_nets = sum(1 for pin, _ in partition if pin in pins)
        elif cell in cdl:
            pins = {}
            for pin, bits in connections:
                if len(bits) != 1:
                    raise NetlistError(f"{name}.{pin} has {len(bits)} bits")
                pins[pin] = bits[0]
            pins.setdefault("VDD", power)
            pins.setdefault("VSS", ground)
            order = cdl[cell]
        else:
            raise NetlistError(f"{name} is a {cell}, which is neither in the cell netlist nor the partition")
        unknown = set(pins) - set(order)
        if unknown:
            raise NetlistError(f"{name} ({cell}) has no pin {', '.join(sorted(unknown))}")
        terminals = []
        for pin in order:
            if pin not in pins:
                floating += 1
                terminals.append(nets(f"{name}.{pin}.open"))
            else:
                terminals.append(nets(pins[pin]))
        lines.append(f"X{devices(name)} {' '.join(terminals)} {cell}")
        counts[cell] += 1
    lines += [".ENDS", ""]
    open(arguments.out, "w").write("\n".join(lines))
    print(f"schematic {arguments.out}: {sum(counts.values())} instances of {len(counts)} cells, "
          f"{len(ports)} signal ports, supply ports {' '.join(supply_ports)}, "
          f"{partition_nets} of {len(partition_pins)} partition pins connected, {floating} pins open")
    if partition_nets != len(partition_pins):
        raise NetlistError("the partition instance does not connect every pin of the abstract")
    return 0


def count_devices(schematic, cdl):
    """devices of the schematic once flattened, counted from the cell netlist"""
    devices = {}
    cell = None
    for line in open(cdl):
        fields = line.split()
        if not fields:
            continue
        if fields[0].upper() == ".SUBCKT":
            cell = fields[1]
            devices[cell] = 0
        elif fields[0].upper() == ".ENDS":
            cell = None
        elif cell and fields[0][0].upper() in "MDRCQL":
            devices[cell] += 1
    total = 0
    for line in open(schematic):
        if line.startswith("X"):
            total += devices.get(line.split()[-1], 0)
    return total


def def_routes(path):
    """the regular nets' wire segments and vias in DEF units: {net: ([(layer, x1, y1, x2, y2)], [(via, x, y)])}"""
    routes = {}
    inside = False
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            inside = True
            continue
        if stripped.startswith("END NETS"):
            break
        if not inside:
            continue
        if stripped.startswith("- "):
            net = stripped.split()[1]
            routes[net] = ([], [])
            continue
        match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*?)\s*;?$", stripped)
        if not match or net is None:
            continue
        layer, rest = match.groups()
        if "RECT" in rest:
            continue
        coordinates = point.findall(rest)
        tail = point.sub("", rest).split()
        if len(coordinates) == 1 and tail:
            x, y = coordinates[0]
            routes[net][1].append((tail[0], int(x), int(y)))
        elif len(coordinates) >= 2:
            x1, y1 = (int(value) for value in coordinates[0])
            x2 = x1 if coordinates[1][0] == "*" else int(coordinates[1][0])
            y2 = y1 if coordinates[1][1] == "*" else int(coordinates[1][1])
            routes[net][0].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            if tail:
                routes[net][1].append((tail[0], x2, y2))
    return routes


def simple_nets(routes):
    """nets whose DEF name is also their name in the schematic"""
    return [(net, route) for net, route in routes.items() if re.fullmatch(r"[A-Za-z0-9_]+", net)]


def plant_short(layout, top, routes, region_top):
    """a Metal3 bridge between two wires of different nets on neighbouring tracks, nearest the strip's middle"""
    import klayout.db as db

    # Metal3 track pitch
    pitch = 420
    horizontal = collections.defaultdict(list)
    for net, (segments, _) in simple_nets(routes):
        for layer, x1, y1, x2, y2 in segments:
            if layer == "Metal3" and y1 == y2 and x2 - x1 >= 4000 and y1 < region_top:
                horizontal[y1].append((x1, x2, net))
    vias = [(x, y) for _, (_, points) in routes.items() for _, x, y in points]
    wires = db.Region(top.shapes(layout.layer(METALS["Metal3"], DRAWING)))
    for y in sorted(horizontal, key=lambda track: (abs(2 * track - region_top), track)):
        for x1, x2, net in sorted(horizontal[y]):
            for other_x1, other_x2, other in sorted(horizontal.get(y + pitch, [])):
                if other == net:
                    continue
                low, high = max(x1, other_x1), min(x2, other_x2)
                if high - low < 2000:
                    continue
                middle = (low + high) // 2
                if any(abs(vx - middle) < 1000 and y - 500 <= vy <= y + pitch + 500 for vx, vy in vias):
                    continue
                bridge = db.Box(middle - 100, y, middle + 100, y + pitch)
                ends = [wires.interacting(db.Region(db.Box(middle, end - 1, middle + 1, end + 1)))
                        for end in (y, y + pitch)]
                if any(end.is_empty() for end in ends) or not (ends[0] & ends[1]).is_empty():
                    raise NetlistError(f"the DEF's wires of {net} and {other} at {bridge} are not in the GDS")
                top.shapes(layout.layer(METALS["Metal3"], DRAWING)).insert(bridge)
                return f"short: Metal3 bridge {bridge} joins {net} and {other}", [net, other]
    raise NetlistError("no pair of neighbouring Metal3 wires for the short")


def plant_open(layout, top, routes, region_top):
    """one Via2 cut of a signal net taken out"""
    cuts = collections.defaultdict(list)
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("VIA_Via2"):
            cuts[(instance.trans.disp.x, instance.trans.disp.y)].append(instance)
    for net, (_, vias) in sorted(simple_nets(routes)):
        points = [(x, y) for via, x, y in vias if via.startswith("Via2") and y < region_top]
        for x, y in points:
            if points.count((x, y)) == 1 and len(cuts.get((x, y), [])) == 1:
                cuts[(x, y)][0].delete()
                return f"open: Via2 of {net} at ({x / 1000}, {y / 1000}) taken out", [net]
    raise NetlistError("no single Via2 cut for the open")


def write_layout(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    partition = layout.cell(arguments.partition)
    if top is None or partition is None:
        raise NetlistError(f"{arguments.gds} lacks cell {arguments.top} or {arguments.partition}")

    # partition as a black box of its pin shapes, each drawn on its metal and labelled from the abstract
    ports = read_lef_ports(arguments.lef, arguments.partition)
    pins = collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN:
            pins[info.layer] += [shape.box for shape in partition.shapes(index).each() if shape.is_box()]
            if any(not shape.is_box() for shape in partition.shapes(index).each()):
                raise NetlistError(f"a pin shape of {arguments.partition} on layer {info.layer} is not a box")
    grid = {number: db.Region(partition.shapes(layout.layer(number, DRAWING))) for number in GRID_LAYERS}
    grid_cells = {cell.cell_index() for cell in layout.each_cell() if cut_layers(layout, cell) <= GRID_LAYERS}
    cuts = [instance.cell_inst.dup() for instance in partition.each_inst() if instance.cell_index in grid_cells]
    partition.clear()
    for number, region in grid.items():
        partition.shapes(layout.layer(number, DRAWING)).insert(region)
    for instance in cuts:
        partition.insert(instance)
    named = set()
    for number, boxes in sorted(pins.items()):
        for box in boxes:
            names = {name for name, layer, port in ports if layer == number and port.overlaps(box)}
            if len(names) != 1:
                raise NetlistError(f"pin shape {box} on layer {number} lies on {len(names)} pins of the abstract")
            name = names.pop()
            named.add(name)
            partition.shapes(layout.layer(number, PIN)).insert(box)
            partition.shapes(layout.layer(number, DRAWING)).insert(box)
            partition.shapes(layout.layer(number, TEXT)).insert(db.Text(name, db.Trans(box.center().x, box.center().y)))
    # the black box has no substrate of its own, or the kit's deck gives it a pin on the strip's substrate
    partition.shapes(layout.layer(*PWELL_BLOCK)).insert(partition.bbox())
    unplaced = {name for name, _, _ in ports} - named
    if unplaced:
        raise NetlistError(f"pins of the abstract without a shape in the layout: {', '.join(sorted(unplaced))}")
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(cell.cell_index(), -1)
    pin_shapes = sum(len(boxes) for boxes in pins.values())

    message = "no fault"
    if arguments.plant:
        routes = def_routes(arguments.def_file)
        region_top = int(round(partition_origin(top, partition).y))
        plant = plant_short if arguments.plant == "short" else plant_open
        message, nets = plant(layout, top, routes, region_top)
        if arguments.planted:
            open(arguments.planted, "w").write("".join(f"{name}\n" for name in nets))
    layout.write(arguments.out)
    print(f"layout {arguments.out}: {arguments.partition} kept as {pin_shapes} pin shapes of {len(named)} pins, "
          f"{sum(region.count() for region in grid.values())} grid shapes and {len(cuts)} TopVia1 arrays; {message}")
    return 0


def cut_layers(layout, cell):
    if cell.child_cells():
        return {None}
    return {layout.get_info(index).layer for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}


def partition_origin(top, partition):
    for instance in top.each_inst():
        if instance.cell_index == partition.cell_index():
            return instance.trans.disp
    raise NetlistError(f"{partition.name} is not placed in {top.name}")


def judge(arguments):
    try:
        text = open(arguments.log, errors="replace").read()
    except OSError as error:
        print(f"FAIL lvs: {arguments.log} cannot be read ({error})")
        return 1
    try:
        summary = open(arguments.summary).read().splitlines()
    except OSError as error:
        print(f"FAIL lvs: no summary from the deck ({error})")
        return 1
    figures = {}
    for line in summary:
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"-?\d+", fields[1]):
            print(f"FAIL lvs: summary line not understood: {line!r}")
            return 1
        figures[fields[0]] = int(fields[1])
    required = ["layout_devices", "schematic_devices", "layout_nets", "schematic_nets", "nets_matched",
                "nets_unmatched", "devices_unmatched", "subcircuits_unmatched", "pins_matched", "pins_unmatched",
                "partition_pins", "partition_pins_matched", "partition_nets", "partition_nets_matched",
                "partition_pins_open", "partition_pins_open_layout", "circuits_unmatched", "compare", "ports"]
    missing = [key for key in required if key not in figures]
    if missing:
        print(f"FAIL lvs: the summary lacks {', '.join(missing)}")
        return 1
    for key in required:
        print(f"{key} {figures[key]}")

    try:
        expected_devices = count_devices(arguments.schematic, arguments.cdl)
        expected_pins = len(read_lef_pins(arguments.lef, arguments.partition))
    except (NetlistError, OSError) as error:
        print(f"FAIL lvs: {error}")
        return 1
    print(f"devices in the schematic by the cell netlist {expected_devices}")

    failures = []
    if "LVS run ended" not in text:
        failures.append(f"{arguments.log} does not show the end of the run")
    if not figures["layout_devices"] or figures["layout_devices"] != expected_devices:
        failures.append(f"{figures['layout_devices']} devices extracted, "
                        f"{expected_devices} in the cells of the netlist")
    if figures["schematic_devices"] != expected_devices:
        failures.append(f"{figures['schematic_devices']} devices read from the schematic, {expected_devices} expected")
    for key in ("nets_unmatched", "devices_unmatched", "subcircuits_unmatched", "pins_unmatched",
                "circuits_unmatched"):
        if figures[key]:
            failures.append(f"{figures[key]} {key.replace('_', ' ')}")
    if figures["partition_pins"] != expected_pins or figures["partition_pins_matched"] != figures["partition_pins"]:
        failures.append(f"{figures['partition_pins_matched']} of {figures['partition_pins']} partition pins matched, "
                        f"{expected_pins} in the abstract")
    if not figures["partition_nets"] or figures["partition_nets_matched"] != figures["partition_nets"]:
        failures.append(f"{figures['partition_nets_matched']} of {figures['partition_nets']} nets at the "
                        f"partition's pins reach the pin of the same name")
    if figures["partition_nets"] + figures["partition_pins_open"] != figures["partition_pins"]:
        failures.append(f"{figures['partition_nets']} partition pins reached and {figures['partition_pins_open']} "
                        f"without a load do not add up to {figures['partition_pins']}")
    if figures["compare"] != 1:
        failures.append("the netlists do not match")
    if figures["ports"] != 1:
        failures.append("a port of the netlist has no labelled net in the layout")
    for failure in failures:
        print(f"FAIL lvs: {failure}")
    if not failures:
        print(f"PASS lvs: {figures['layout_devices']} devices and {figures['nets_matched']} nets matched, "
              f"{figures['partition_nets_matched']} nets reach their partition pins, "
              f"{figures['partition_pins_open']} partition pins without a load")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="inputs and verdict of the slice's LVS check")
    commands = parser.add_subparsers(dest="command", required=True)

    layout = commands.add_parser("layout", help="the slice's GDS with the partition reduced to its pins")
    layout.add_argument("--gds", required=True)
    layout.add_argument("--top", default="gldpc_slice")
    layout.add_argument("--partition", default="gldpc_core")
    layout.add_argument("--lef", required=True, help="the partition's abstract, which names its pin shapes")
    layout.add_argument("--plant", choices=["short", "open"])
    layout.add_argument("--def", dest="def_file", help="the slice's DEF, where the fault is looked for")
    layout.add_argument("--planted", help="a file for the names of the nets that the fault touches")
    layout.add_argument("--out", required=True)

    schematic = commands.add_parser("schematic", help="a SPICE netlist of the slice from its Verilog netlist")
    schematic.add_argument("--verilog", required=True)
    schematic.add_argument("--top", default="gldpc_slice")
    schematic.add_argument("--partition", default="gldpc_core")
    schematic.add_argument("--cdl", required=True)
    schematic.add_argument("--lef", required=True, help="the partition's abstract")
    schematic.add_argument("--upf", required=True)
    schematic.add_argument("--def", dest="def_file", required=True, help="the slice's DEF, for its supply pins")
    schematic.add_argument("--out", required=True)

    verdict = commands.add_parser("judge", help="pass or fail from the deck's log and summary")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--summary", required=True)
    verdict.add_argument("--schematic", required=True)
    verdict.add_argument("--cdl", required=True)
    verdict.add_argument("--lef", required=True, help="the partition's abstract")
    verdict.add_argument("--partition", default="gldpc_core")

    arguments = parser.parse_args()
    if arguments.command == "layout" and arguments.plant and not arguments.def_file:
        parser.error("a fault needs --def")
    try:
        if arguments.command == "layout":
            return write_layout(arguments)
        if arguments.command == "schematic":
            return write_schematic(arguments)
        return judge(arguments)
    except (NetlistError, OSError) as error:
        print(f"FAIL lvs: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
