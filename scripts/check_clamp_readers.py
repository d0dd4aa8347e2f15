#!/usr/bin/env python3
"""Strip registers that load from a clamped partition output.

The partition's outputs are clamped by the asynchronous rail-loss flop, so a register that
samples one can see the clamp edge in its setup window. Only the first stage of a delay line
may do that: the line's later stages and every other register must see the partition through
a register. The strip is elaborated from the RTL with the partition as a black box and
flattened, and every flop bit whose data, enable or synchronous reset cone reaches a clamp
output, or a partition output without a clamp, through logic alone is listed. The check fails
on a listed bit outside the first stages given, on a first stage that is missing, and on any
step that did not run.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# first stages as (register, bits of one stage); a packed line's first stage is its lowest bits
FIRST_STAGES = [
    ("u_port_in.taken", 1),
    ("u_port_out.line_valid", 1),
    ("u_port_out.line_last", 1),
    ("u_port_out.line_data", 64),
    ("u_port_out.line_status", 8),
    ("u_counters.line", 20),
]

STRIP_FILES = [
    "gldpc_pkg.sv", "gldpc_sync.sv", "gldpc_reset_sync.sv", "gldpc_clock_gate.sv", "gldpc_clamp.sv",
    "gldpc_power_seq.sv", "gldpc_port_in.sv", "gldpc_port_out.sv", "gldpc_aon_counters.sv",
    "gldpc_axi_regs.sv", "gldpc_slice.sv",
]

FLOP_TYPES = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
CLOCK_PINS = {"CLK", "ARST", "CLR", "SET", "AD", "ALOAD", "EN_LATCH"}


def partition_stub(core_file, path):
    text = open(core_file).read()
    match = re.search(r"module\s+gldpc_core\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"FAIL no port list of gldpc_core in {core_file}")
    with open(path, "w") as stub:
        stub.write("(* blackbox *)\nmodule gldpc_core (" + match.group(1) + ");\nendmodule\n")


def elaborate(rtl, liberty, out):
    stub = os.path.join(out, "gldpc_core_stub.sv")
    partition_stub(os.path.join(rtl, "gldpc_core.sv"), stub)
    files = " ".join(os.path.join(rtl, name) for name in STRIP_FILES)
    netlist = os.path.join(out, "strip.json")
    log = os.path.join(out, "elaborate.log")
    script = (f"read_liberty -lib {liberty}; read_slang -DSYNTHESIS {files} {stub} --top gldpc_slice; "
              f"hierarchy -top gldpc_slice; proc; flatten; opt_clean; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        sys.stdout.write(result.stdout + result.stderr)
        sys.exit(f"FAIL elaboration (exit {result.returncode}), see {log}")
    with open(netlist) as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    design = elaborate(args.rtl, args.liberty, args.out)
    modules = design["modules"]
    if "gldpc_slice" not in modules:
        sys.exit("FAIL gldpc_slice not in the elaborated design")
    top = modules["gldpc_slice"]

    # bit names, preferring the shortest hierarchical name of each bit
    names = {}
    for name, net in top["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            label = label.replace("\\", "")
            if bit not in names or len(label) < len(names[bit]):
                names[bit] = label

    # drivers of each bit: a clamp cell, the partition, a flop, or logic with its input bits
    clamp_bits = set()
    partition_bits = set()
    flop_bits = set()
    logic_inputs = {}
    flops = []
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        outputs = [bit for port, bits in cell["connections"].items() if directions.get(port) == "output"
                   for bit in bits if not isinstance(bit, str)]
        inputs = [bit for port, bits in cell["connections"].items() if directions.get(port) == "input"
                  for bit in bits if not isinstance(bit, str)]
        if kind == "gldpc_core":
            partition_bits.update(outputs)
        elif kind in FLOP_TYPES:
            flop_bits.update(outputs)
            data = [bit for port, bits in cell["connections"].items()
                    if directions.get(port) == "input" and port not in CLOCK_PINS for bit in bits]
            flops.append((cell_name, cell, data))
        else:
            for bit in outputs:
                logic_inputs[bit] = inputs
    # the clamp's outputs, by the port names of its RTL
    clamp_ports = re.findall(r"output\s+logic\s+(?:\[[^\]]+\]\s*)?(\w+)", open(os.path.join(args.rtl, "gldpc_clamp.sv")).read())
    for port in clamp_ports:
        net = top["netnames"].get(f"u_clamp.{port}")
        if net is None:
            sys.exit(f"FAIL clamp output {port} not found in the elaborated strip")
        clamp_bits.update(bit for bit in net["bits"] if not isinstance(bit, str))
    if not partition_bits:
        sys.exit("FAIL no partition outputs found")
    if not clamp_bits:
        sys.exit("FAIL no clamp cells found")
    if not flops:
        sys.exit("FAIL no flops found")

    # what each bit reaches through logic alone
    memo = {}

    def sources(bit):
        if isinstance(bit, str):
            return frozenset()
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        if bit in clamp_bits:
            found = frozenset({"clamp"})
        elif bit in partition_bits:
            found = frozenset({"partition"})
        elif bit in flop_bits:
            found = frozenset()
        else:
            found = frozenset()
            for source in logic_inputs.get(bit, []):
                found = found | sources(source)
        memo[bit] = found
        return found

    sys.setrecursionlimit(100000)
    readers = {}
    for cell_name, cell, data in flops:
        reached = frozenset()
        for bit in data:
            reached = reached | sources(bit)
        if not reached:
            continue
        # a multi-bit flop is listed by the bits whose own data input reaches the partition
        width = int(cell["parameters"].get("WIDTH", "1"), 2) if isinstance(cell["parameters"].get("WIDTH"), str) else 1
        d_bits = cell["connections"].get("D", [])
        q_bits = cell["connections"].get("Q", [])
        shared = [bit for port, bits in cell["connections"].items() if port not in ("D", "Q") and port not in CLOCK_PINS
                  and cell.get("port_directions", {}).get(port) == "input" for bit in bits]
        shared_reach = frozenset()
        for bit in shared:
            shared_reach = shared_reach | sources(bit)
        for index in range(min(width, len(q_bits))):
            own = sources(d_bits[index]) if index < len(d_bits) else frozenset()
            reach = own | shared_reach
            if reach:
                label = names.get(q_bits[index], f"{cell_name}.Q[{index}]")
                readers[label] = sorted(reach)

    def first_stage(label):
        match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", label)
        register, index = match.group(1), int(match.group(2) or 0)
        return any(register == name and index < width for name, width in FIRST_STAGES)

    failures = 0
    with open(os.path.join(args.out, "readers.txt"), "w") as report:
        for label in sorted(readers):
            ok = first_stage(label) and readers[label] == ["clamp"]
            line = f"{'first stage' if ok else 'FAIL'} {label}: {', '.join(readers[label])}"
            report.write(line + "\n")
            if not ok:
                print(line)
                failures += 1
    for name, width in FIRST_STAGES:
        found = sum(1 for label in readers if re.fullmatch(re.escape(name) + r"(\[\d+\])?", label) and first_stage(label))
        if found != width:
            print(f"FAIL first stage {name} has {found} of its {width} bits reading a clamped output")
            failures += 1

    first = sum(1 for label in readers if first_stage(label))
    print(f"clamp readers: {len(readers)} flop bits read a partition output, {first} of them first stages, "
          f"{len(flops)} flops in the strip")
    if failures:
        print(f"FAIL {failures} flop bits")
        return 1
    print("PASS no other strip register loads from a clamped partition output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
