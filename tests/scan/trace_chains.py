#!/usr/bin/env python3
import argparse
import csv
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    width = int(width) if width else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return ["const" + bit.lower() for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, stream):
        self.stream = stream

    def expression(self, start):
        # bit nets, most significant first, with a whole bus kept as its name until its width is known
        stream = self.stream
        token = stream[start]
        if token == "{":
            bits = []
            index = start + 1
            while stream[index] != "}":
                part, index = self.expression(index)
                bits.extend([part] if isinstance(part, tuple) else part)
                if stream[index] == ",":
                    index += 1
            return bits, index + 1
        if "'" in token:
            return constant_bits(token), start + 1
        name = name_of(token)
        if start + 1 < len(stream) and stream[start + 1] == "[":
            msb = int(stream[start + 2])
            if stream[start + 3] == ":":
                lsb = int(stream[start + 4])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], start + 6
            return [f"{name}[{msb}]"], start + 4
        return ("bus", name), start + 1


def parse_modules(text, modules):
    stream = list(tokens(text))
    position = 0
    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        module = Module(name_of(stream[position + 1]))
        position += 2
        if stream[position] == "(":
            position += 1
            while stream[position] != ")":
                if stream[position] != ",":
                    module.ports.append(name_of(stream[position]))
                position += 1
            position += 1
        position += 1
        while stream[position] != "endmodule":
            keyword = stream[position]
            end = stream.index(";", position)
            statement = stream[position:end]
            position = end + 1
            parser = Parser(statement)
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                index = 1
                bus = None
                if statement[index] == "[":
                    bus = (int(statement[index + 1]), int(statement[index + 3]))
                    index += 5
                for token in statement[index:]:
                    if token == ",":
                        continue
                    name = name_of(token)
                    if bus:
                        module.ranges[name] = bus
                    if keyword in ("input", "output", "inout"):
                        module.direction[name] = keyword
            elif keyword == "assign":
                left, _ = parser.expression(1)
                right, _ = parser.expression(statement.index("=") + 1)
                module.assigns.append((left, right))
            else:
                pins = {}
                index = 3
                while index < len(statement) - 1:
                    if statement[index] == ".":
                        pin = name_of(statement[index + 1])
                        if statement[index + 3] == ")":
                            pins[pin] = []
                            index += 4
                        else:
                            value, after = parser.expression(index + 3)
                            pins[pin] = value
                            index = after + 1
                    else:
                        index += 1
                module.instances.append((name_of(keyword), name_of(statement[1]), pins))
        position += 1
        modules[module.name] = module


def flatten_bits(module, value):
    bits = []
    if isinstance(value, tuple):
        return module.bits(value[1])
    for item in value:
        if isinstance(item, tuple):
            bits.extend(module.bits(item[1]))
        else:
            bits.append(item)
    return bits


def read_cells(paths):
    # port directions of the kit's cells, and which single-input cells invert
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            direction = {}
            ranges = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", body, re.M):
                for port in declaration.group(5).split(","):
                    port = port.strip()
                    if not port:
                        continue
                    direction[port] = declaration.group(1)
                    if declaration.group(2):
                        ranges[port] = (int(declaration.group(3)), int(declaration.group(4)))
            inputs = [port for port, kind in direction.items() if kind == "input"]
            outputs = [port for port, kind in direction.items() if kind == "output"]
            sequential = bool(re.search(r"ihp_(dff|latch)|\breg\b|always", body))
            cells[name] = {
                "direction": direction,
                "ranges": ranges,
                "single": len(inputs) == 1 and len(outputs) == 1 and not sequential,
                "inverting": bool(re.search(r"^\s*not\s*\(", body, re.M)),
                "sequential": sequential,
                "flop": sequential and "CLK" in inputs and "GCLK" not in outputs,
                "output": outputs[0] if len(outputs) == 1 else None,
            }
    return cells


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.loads = {}
        self.drives = {}
        self.scan_flops = []
        self.plain_flops = []
        self.top = modules[top]
        self.elaborate(self.top, "", {})
        for net, items in list(self.loads.items()):
            root = self.find(net)
            if root != net:
                self.loads.setdefault(root, []).extend(items)
                del self.loads[net]
        for instance, pins in self.drives.items():
            for pin, net in pins.items():
                pins[pin] = self.find(net)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("const"):
                first, second = second, first
            self.parent[second] = first

    def global_net(self, path, bit):
        if bit.startswith("const"):
            return bit
        return path + bit

    def elaborate(self, module, path, outer):
        for port_bit, net in outer.items():
            self.join(self.global_net(path, port_bit), net)
        for left, right in module.assigns:
            left, right = flatten_bits(module, left), flatten_bits(module, right)
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for one, other in zip(left, right):
                self.join(self.global_net(path, one), self.global_net(path, other))
        for cell, instance, pins in module.instances:
            full = path + instance
            if cell in self.modules:
                child = self.modules[cell]
                connections = {}
                for pin, value in pins.items():
                    bits = flatten_bits(module, value)
                    names = child.bits(pin)
                    if len(bits) != len(names):
                        raise NetlistError(f"{full}.{pin}: {len(bits)} bits for {len(names)}")
                    for name, bit in zip(names, bits):
                        connections[name] = self.global_net(path, bit)
                self.elaborate(child, full + "/", connections)
                continue
            model = self.cells.get(cell)
            direction = model["direction"] if model else {}
            ranges = model["ranges"] if model else {}
            if model and "SCD" in direction:
                self.scan_flops.append(full)
            elif model and model["flop"]:
                self.plain_flops.append((full, module.name, instance))
            for pin, value in pins.items():
                bits = flatten_bits(module, value)
                if pin in ranges:
                    msb, lsb = ranges[pin]
                    step = -1 if msb >= lsb else 1
                    names = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
                else:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
                for name, bit in zip(names, bits):
                    net = self.global_net(path, bit)
                    kind = direction.get(name.split("[")[0])
                    if kind == "output":
                        self.drives.setdefault(full, {})[name] = net
                    elif kind == "input":
                        self.loads.setdefault(net, []).append((full, cell, name))

    def port(self, name):
        return self.find(name)


def next_stop(design, start, end_net, end_gates):
    # scan inputs and the scan output reached from start through buffers and inverters, and up to end_gates
    # gates on the way to the scan output
    found = []
    seen = {start}
    queue = [(start, 0, 0)]
    while queue:
        net, inversions, gates = queue.pop()
        if net == end_net:
            found.append(("port", None, inversions))
        for instance, cell, pin in design.loads.get(net, []):
            model = design.cells[cell]
            if pin == "SCD" and "SCD" in model["direction"]:
                if gates == 0:
                    found.append(("flop", instance, inversions))
                continue
            if model["sequential"]:
                continue
            if model["single"]:
                step = 1 if model["inverting"] else 0
                used = gates
            elif gates < end_gates:
                # gates are crossed only on the way to the scan output, such as the isolation clamp
                step = 0
                used = gates + 1
            else:
                continue
            output = design.drives.get(instance, {}).get(model["output"])
            if output is None or output in seen:
                continue
            seen.add(output)
            queue.append((output, inversions + step, used))
    return found


def trace(design, chain, end_gates):
    scan_in = design.port(f"scan_in[{chain}]")
    scan_out = design.port(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    net = scan_in
    visited = set()
    while True:
        found = next_stop(design, net, scan_out, 0)
        if not found:
            found = [item for item in next_stop(design, net, scan_out, end_gates) if item[0] == "port"]
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            places = ", ".join(item[1] or f"scan_out[{chain}]" for item in found) or "nothing"
            raise NetlistError(f"chain {chain}: after {where} the chain reaches {places}")
        kind, instance, steps = found[0]
        inversions += steps
        if kind == "port":
            if not flops:
                raise NetlistError(f"chain {chain} holds no flop")
            return flops, inversions % 2
        if instance in visited:
            raise NetlistError(f"chain {chain}: loop at {instance}")
        visited.add(instance)
        flops.append(instance)
        net = design.drives.get(instance, {}).get("Q")
        if net is None:
            raise NetlistError(f"chain {chain}: {instance} drives nothing")


def read_spares(options):
    # MODULE=MAP: the spare cells that the spare map of the level MODULE lists, by instance name in MODULE
    spares = {}
    for option in options:
        module, _, path = option.partition("=")
        if not module or not path:
            raise NetlistError(f"--spares {option} is not MODULE=MAP")
        try:
            lines = [line for line in open(path) if not line.startswith("#")]
        except OSError as error:
            raise NetlistError(f"no spare map {path} ({error.strerror})")
        rows = list(csv.reader(lines))
        if not rows or rows[0][:2] != ["instance", "master"]:
            raise NetlistError(f"{path} is not a spare map")
        for row in rows[1:]:
            spares[(module, row[0])] = row[1]
    return spares


def check_plain_flops(design, spares):
    # a flop without a scan input lies on no chain, so it may only be a spare that a map names, and
    # every spare flop of a map must be such a flop of the netlist
    named = {(module, instance) for _, module, instance in design.plain_flops}
    strays = [full for full, module, instance in design.plain_flops if (module, instance) not in spares]
    if strays:
        raise NetlistError(f"plain flops in no spare map: {len(strays)}, first {strays[0]}")
    absent = [f"{instance} of {module}" for (module, instance), master in sorted(spares.items())
              if design.cells.get(master, {}).get("flop") and (module, instance) not in named]
    if absent:
        raise NetlistError(f"spare flops of the maps that are no plain flops of the netlist: {len(absent)}, first {absent[0]}")
    return len(design.plain_flops), sorted({module for module, _ in spares})


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--end-gates", type=int, default=1,
                        help="gates that the last flop of a chain may pass on its way to the scan output")
    parser.add_argument("--table", required=True, help="chain members, one per line")
    parser.add_argument("--plusargs", required=True, help="chain lengths for the testbench")
    parser.add_argument("--spares", action="append", default=[],
                        help="MODULE=MAP, the spare map of the level MODULE, whose spare flops lie on no chain")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlist:
            try:
                parse_modules(open(path).read(), modules)
            except (IndexError, ValueError) as error:
                raise NetlistError(f"{path} is not a netlist that this script reads ({error})")
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in the netlists")
        cells = read_cells(arguments.cells)
        missing = sorted({cell for module in modules.values() for cell, _, _ in module.instances
                          if cell not in modules and cell not in cells and not cell.startswith("RM_IHPSG13")})
        if missing:
            raise NetlistError("cells without a model: " + " ".join(missing))
        design = Design(modules, cells, arguments.top)

        chains = []
        for chain in range(arguments.chains):
            flops, inverted = trace(design, chain, arguments.end_gates)
            chains.append((chain, flops, inverted))
            print(f"chain {chain}: {len(flops)} flops, {'inverted' if inverted else 'not inverted'}, "
                  f"{flops[0] if flops else '-'} to {flops[-1] if flops else '-'}")

        on_chains = [flop for _, flops, _ in chains for flop in flops]
        if len(set(on_chains)) != len(on_chains):
            raise NetlistError("a flop lies on two chains")
        off_chains = sorted(set(design.scan_flops) - set(on_chains))
        if off_chains:
            raise NetlistError(f"{len(off_chains)} scan flops on no chain, first {off_chains[0]}")
        print(f"scan flops: {len(design.scan_flops)}, all on the {arguments.chains} chains")
        spare_flops, modules = check_plain_flops(design, read_spares(arguments.spares))
        print(f"plain flops: {spare_flops}, each a spare named by the spare map of {' and '.join(modules) or 'no level'}")
    except NetlistError as error:
        print(f"FAIL scan trace: {error}")
        return 1

    with open(arguments.table, "w") as table:
        for chain, flops, _ in chains:
            for index, flop in enumerate(flops):
                table.write(f"{chain} {index} {flop}\n")
    with open(arguments.plusargs, "w") as plusargs:
        for chain, flops, inverted in chains:
            plusargs.write(f"+length{chain}={len(flops)}\n+inverted{chain}={inverted}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
