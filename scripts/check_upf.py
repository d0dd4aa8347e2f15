#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from collections import defaultdict


class UpfError(Exception):
    pass


def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise UpfError(f"function {function} is not read")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() | value
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def product():
        value = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            value &= factor()
        return value

    def factor():
        token = take()
        if token == "!":
            value = 1 - factor()
        elif token == "(":
            value = either()
            if take() != ")":
                raise UpfError(f"function {function} is not read")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise UpfError(f"function {function} names {token}, which has no value")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    result = either()
    if position != len(tokens):
        raise UpfError(f"function {function} is not read")
    return result


def read_facts(path):
    facts = defaultdict(list)
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 2:
            raise UpfError(f"{path}:{number}: unparsed line: {line.rstrip()}")
        facts[fields[0]].append(fields[1:])
    for kind in ("domain", "instance", "block_pin"):
        if not facts[kind]:
            raise UpfError(f"{path}: no {kind} line")
    return facts


def read_partition(path):
    names = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            names.append(line.split()[1].replace("\\", ""))
    if not names:
        raise UpfError(f"{path}: no COMPONENTS")
    return names


def under(path, element):
    return path == element or path.startswith(element + "/") or path.startswith(element + ".")


def check(arguments):
    facts = read_facts(arguments.facts)
    problems = []

    # domains, as written back by the database
    elements = {}
    for name, members, excluded, scope in facts["domain"]:
        elements[name] = members.split()
        if scope == "1":
            elements[name].append(".")
        if excluded:
            problems.append(f"domain {name}: -exclude_elements is not read by this check")
    database = {name: members.split() for name, members in facts["database_domain"]}
    for name in elements:
        if sorted(database.get(name, [])) != sorted(elements[name]):
            problems.append(f"domain {name}: the written UPF gives {elements[name]}, the database {database.get(name)}")
    supplies = {name: (power, ground) for name, power, ground in facts["supply"]}
    scopes = [name for name, members in elements.items() if "." in members]
    if len(scopes) != 1:
        raise UpfError(f"{len(scopes)} domains hold the top scope, one expected")

    def domain_of(path):
        best = []
        for name, members in elements.items():
            for member in members:
                if member != "." and under(path, member):
                    best.append((len(member), name))
        if not best:
            return scopes[0]
        best.sort(reverse=True)
        if len(best) > 1 and best[0][0] == best[1][0] and best[0][1] != best[1][1]:
            problems.append(f"{path} lies in both {best[0][1]} and {best[1][1]}")
        return best[0][1]

    instances = {name: master for name, master, _ in facts["instance"]}
    blocks = {name for name, _, kind in facts["instance"] if kind == "BLOCK"}
    if arguments.block not in blocks:
        raise UpfError(f"no block instance {arguments.block} in the database")
    inside = [f"{arguments.block}/{name}" for name in read_partition(arguments.partition_def)]
    paths = list(instances) + inside
    for name, members in elements.items():
        for member in members:
            if member != "." and not any(under(path, member) for path in paths):
                problems.append(f"domain {name}: element {member} names no instance")

    # the block and everything under it in the decoder domain
    decoder = [path for path in [arguments.block] + inside if domain_of(path) != arguments.block_domain]
    for path in decoder[:10]:
        problems.append(f"{path} lies in {domain_of(path)}, not in {arguments.block_domain}")
    if len(decoder) > 10:
        problems.append(f"{len(decoder) - 10} more instances under {arguments.block} lie outside {arguments.block_domain}")

    # clamp cells in the always-on domain
    clamps = sorted(name for name in instances if under(name, arguments.clamps))
    if not clamps:
        problems.append(f"no clamp cell under {arguments.clamps}")
    for name in clamps:
        if domain_of(name) != arguments.clamp_domain:
            problems.append(f"clamp cell {name} lies in {domain_of(name)}, not in {arguments.clamp_domain}")

    # the isolation signal's fanout, with the polarity at each pin
    functions = {(master, pin): function for master, pin, function in facts["function"]}
    polarity_of_pin = {}
    for signal, root in facts["signal"]:
        if not root:
            problems.append(f"isolation signal {signal} names no connected pin")
            continue
        polarity = {root: 0}
        pending = [fields for fields in facts["signal_pin"]]
        progress = True
        while progress:
            progress = False
            for net, inst, pin, master, out_net in list(pending):
                if net not in polarity:
                    continue
                pending.remove([net, inst, pin, master, out_net])
                progress = True
                polarity_of_pin[(signal, inst, pin)] = polarity[net]
                if out_net:
                    outputs = [function for (cell, _), function in functions.items() if cell == master]
                    if len(outputs) != 1:
                        raise UpfError(f"{master} on the isolation signal has {len(outputs)} output functions")
                    inverting = evaluate(outputs[0], {pin: 0})
                    polarity[out_net] = polarity[net] ^ inverting

    # every isolation rule matched to pins of the block and to clamp cells
    pins = {}
    for inst, pin, direction, net in facts["block_pin"]:
        if inst == arguments.block:
            pins[pin] = (direction, net)
    loads = defaultdict(list)
    for net, inst, pin, master, out_net in facts["load_pin"]:
        if master != arguments.antenna_cell:
            loads[net].append((inst, pin, master, out_net))
    ports = defaultdict(list)
    for net, port in facts["load_port"]:
        ports[net].append(port)

    def reached(net, path=()):
        # (clamp cell, its pin, the cells passed before it) for each load, and whatever is no clamp
        clamps_found, others = [], []
        for port in ports.get(net, []):
            others.append((f"port {port}", path))
        for inst, pin, master, out_net in loads.get(net, []):
            if under(inst, arguments.clamps):
                clamps_found.append((inst, pin, path))
            elif out_net:
                found, rest = reached(out_net, path + (f"{inst} ({master})",))
                clamps_found += found
                others += rest
            else:
                others.append((f"{inst}/{pin} ({master})", path))
        return clamps_found, others

    covered = defaultdict(list)
    matched = 0
    clamped = set()
    for fields in facts["isolation"]:
        (name, domain, applies, clamp_value, signal, sense, location, none,
         power, ground, members) = fields
        if none == "1":
            continue
        if domain not in elements:
            problems.append(f"isolation {name}: domain {domain} does not exist")
        if supplies.get(arguments.clamp_domain, (None, None)) != (power, ground):
            problems.append(f"isolation {name}: cells on {power} and {ground}, the clamp domain is on {supplies.get(arguments.clamp_domain)}")
        if clamp_value not in ("0", "1"):
            problems.append(f"isolation {name}: clamp value {clamp_value or 'none'}")
            continue
        active = 1 if sense == "high" else 0
        for member in members.split():
            inst, _, port = member.partition("/")
            bits = [pin for pin in pins if pin == port or pin.split("[")[0] == port]
            if inst != arguments.block or not bits:
                problems.append(f"isolation {name}: element {member} names no pin of {arguments.block}")
                continue
            matched += 1
            for bit in sorted(bits):
                direction, net = pins[bit]
                covered[bit].append(name)
                if applies == "outputs" and direction != "OUTPUT":
                    problems.append(f"isolation {name}: {member} is an {direction.lower()}, the rule applies to outputs")
                found, others = reached(net)
                for other, path in others:
                    problems.append(f"isolation {name}: {arguments.block}/{bit} reaches {other} without a clamp cell"
                                    + (f", through {' '.join(path)}" if path else ""))
                for load, load_pin, path in found:
                    if path:
                        first = path[0].split()[0]
                        problems.append(f"isolation {name}: {arguments.block}/{bit} reaches clamp cell {load} only through "
                                        f"{' '.join(path)}, a cell of {domain_of(first)} whose input floats when "
                                        f"{arguments.block_domain} is off")
                    clamped.add(load)
                    master = instances[load]
                    controls = [(pin, value) for (source, cell, pin), value in polarity_of_pin.items()
                                if source == signal and cell == load]
                    if len(controls) != 1:
                        problems.append(f"isolation {name}: clamp cell {load} has {len(controls)} inputs on {signal}")
                        continue
                    control_pin, inverted = controls[0]
                    outputs = [(pin, function) for (cell, pin), function in functions.items() if cell == master]
                    if len(outputs) != 1:
                        problems.append(f"isolation {name}: clamp cell {load} ({master}) has no single output function")
                        continue
                    inputs = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", outputs[0][1])) - {control_pin})
                    results = set()
                    for values in itertools.product((0, 1), repeat=len(inputs)):
                        assignment = dict(zip(inputs, values))
                        assignment[control_pin] = active ^ inverted
                        results.add(evaluate(outputs[0][1], assignment))
                    if results != {int(clamp_value)}:
                        problems.append(f"isolation {name}: clamp cell {load} ({master}) gives {sorted(results)} when isolated, "
                                        f"the rule's clamp value is {clamp_value}")

    # every output that leaves the block is isolated, once
    unloaded = []
    for bit, (direction, net) in sorted(pins.items()):
        if direction != "OUTPUT":
            continue
        if not loads.get(net) and not ports.get(net):
            unloaded.append(bit)
            continue
        if not covered[bit]:
            problems.append(f"{arguments.block}/{bit} leaves {arguments.block_domain} without an isolation rule")
        elif len(covered[bit]) > 1:
            problems.append(f"{arguments.block}/{bit} is named by {len(covered[bit])} rules: {' '.join(covered[bit])}")

    problems = list(dict.fromkeys(problems))
    for problem in problems:
        print(f"FAIL upf: {problem}")
    if problems:
        print(f"FAIL upf: {len(problems)} problems in {arguments.facts}")
        return 1
    isolated = sum(1 for bit in covered if covered[bit])
    leaving = isolated - len([bit for bit in unloaded if covered[bit]])
    print(f"PASS upf: {1 + len(inside)} instances under {arguments.block} in {arguments.block_domain} "
          f"({len(inside)} in the partition), {len(clamps)} clamp cells in {arguments.clamp_domain}; "
          f"{matched} isolation elements name {isolated} output bits of {arguments.block}, and each of the {leaving} "
          f"that leave it drives only clamp cells ({len(clamped)} in all) that hold the rule's clamp value; "
          f"unloaded outputs: {' '.join(unloaded) or 'none'}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-domain", required=True)
    parser.add_argument("--clamps", required=True)
    parser.add_argument("--clamp-domain", required=True)
    parser.add_argument("--antenna-cell", required=True)
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except UpfError as error:
        print(f"FAIL upf: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
