#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

PARTITION = "u_core."
DATAPATH = "u_core.u_datapath."

GROUPS = [
    ("clock", "Clock network", "clock buffers, inverters, delay cells and gates, and the clock nets that they drive"),
    ("register", "Register internal", "flip-flops' internal power, clock pin included"),
    ("logic", "Combinational", "every other cell's internal power, and the switching of every data net, register outputs included"),
    ("macro", "SRAM macros", "the sixteen macros' internal power and the switching of their read data nets"),
    ("leakage", "Leakage", "every cell"),
]

UNITS = [
    ("loader", "Loader"),
    ("scheduler", "Scheduler"),
    ("crossbar", "Crossbars (read rotation and lane permutation)"),
    ("delay", "Delay lines"),
    ("hamming0", "Hamming processor 0"),
    ("hamming1", "Hamming processor 1"),
    ("parity0", "SPC processor 0"),
    ("parity1", "SPC processor 1"),
    ("parity2", "SPC processor 2"),
    ("parity3", "SPC processor 3"),
    ("syndrome", "Syndrome (u_syndrome)"),
    ("write", "Write side and arbiter"),
    ("output", "Output unit"),
    ("bist", "Memory BIST"),
    ("ports", "Bank read registers and port logic"),
    ("llr_macros", "SRAM macros, LLR banks"),
    ("msg_macros", "SRAM macros, message banks"),
    ("clock", "Clock tree of the partition"),
    ("strip_clock", "Clock tree of the strip, decoder clock gate included"),
    ("strip", "Strip, other cells"),
    ("spares", "Spare cells of both levels, with their ties"),
]

SPARE = re.compile(r"(u_core\.)?spare_\d+_")

# units that own a whole hierarchy
HIERARCHIES = [
    ("u_core.u_loader.", "loader"),
    ("u_core.u_scheduler.", "scheduler"),
    ("u_core.u_output.", "output"),
    ("u_core.u_memories.u_bist.", "bist"),
    ("u_core.u_datapath.u_syndrome.", "syndrome"),
    ("u_core.u_datapath.hamming[0].", "hamming0"),
    ("u_core.u_datapath.hamming[1].", "hamming1"),
    ("u_core.u_datapath.parity[0].", "parity0"),
    ("u_core.u_datapath.parity[1].", "parity1"),
    ("u_core.u_datapath.parity[2].", "parity2"),
    ("u_core.u_datapath.parity[3].", "parity3"),
]

# datapath registers by name
DATAPATH_REGISTERS = [
    (r"(sampled|fetched|rotated)_\w+|(ham_)?lane_\w+", "crossbar"),
    (r"delay_\w+|delay_stage\.(slot|llr|column)_stage", "delay"),
    (r"(spc|ham)_due(_word)?|due_\w+|added_\w+|returned_\w+|wr_(en|addr|data)", "write"),
    (r"out_(valid|row|bits)", "output"),
]

WRAPPER = re.compile(r"u_core\.u_memories\.u_(llr|msg)_bank_\d+\.")
WRAPPER_REGISTERS = [
    (r"rd(_a|_b)?_data|read(_a|_b)?_pending", "ports"),
    (r"bist_\w+|(read|port)_(sampled|captured)|expect_(sampled|captured)", "bist"),
]


def register_name(instance, prefix):
    # flop names carry the bit index and the synthesis suffix, as in delay_llr[12]$_DFF_P_
    name = instance[len(prefix):].split("$", 1)[0]
    return re.sub(r"\[\d+\]", "", name)


def named_unit(cell):
    name = cell["instance"]
    if SPARE.match(name):
        return "spares"
    if not name.startswith(PARTITION):
        return "strip_clock" if cell["kind"] == "clock" else "strip"
    if cell["kind"] == "clock":
        return "clock"
    if cell["kind"] == "macro":
        wrapper = WRAPPER.match(name)
        if not wrapper:
            return None
        return f"{wrapper.group(1)}_macros"
    for prefix, unit in HIERARCHIES:
        if name.startswith(prefix):
            return unit
    if cell["kind"] != "register":
        return None
    wrapper = WRAPPER.match(name)
    if wrapper:
        table, prefix = WRAPPER_REGISTERS, wrapper.group(0)
    elif name.startswith(DATAPATH):
        table, prefix = DATAPATH_REGISTERS, DATAPATH
    else:
        return None
    base = register_name(name, prefix)
    for pattern, unit in table:
        if re.fullmatch(pattern, base):
            return unit
    return None


def nearest(start, edges, cells, named, macro_unit):
    # breadth first through the partition's unnamed logic to the closest named register or logic cell;
    # names break ties
    seen = {start}
    layer = [start]
    while layer:
        following = set()
        for name in layer:
            for other in edges.get(name, ()):
                if other not in seen and other in cells and other.startswith(PARTITION):
                    seen.add(other)
                    following.add(other)
        # a clock gate's enable and test logic ends at the gate, which counts with the clock tree
        found = sorted(name for name in following
                       if name in named and cells[name]["kind"] in ("register", "logic", "clock"))
        if found:
            return named[found[0]]
        if macro_unit and any(cells[name]["kind"] == "macro" for name in following):
            return macro_unit
        layer = [name for name in following if cells[name]["kind"] == "logic"]
    return None


def read_cells(path):
    cells = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        expected = {"instance", "cell", "kind", "internal_w", "switching_w", "leakage_w", "fanout"}
        if not reader.fieldnames or set(reader.fieldnames) != expected:
            sys.exit(f"FAIL power breakdown: {path} has columns {reader.fieldnames}, expected {sorted(expected)}")
        for line, row in enumerate(reader, start=2):
            if None in row or None in row.values() or row["instance"] in cells:
                sys.exit(f"FAIL power breakdown: {path}:{line}: unparsed or repeated row {row}")
            try:
                row["internal_w"] = float(row["internal_w"])
                row["switching_w"] = float(row["switching_w"])
                row["leakage_w"] = float(row["leakage_w"])
            except (TypeError, ValueError):
                sys.exit(f"FAIL power breakdown: {path}:{line}: unparsed row {row}")
            if row["kind"] not in ("clock", "register", "logic", "macro", "physical"):
                sys.exit(f"FAIL power breakdown: {path}:{line}: unknown kind {row['kind']}")
            row["fanout"] = row["fanout"].split(",") if row["fanout"] else []
            cells[row["instance"]] = row
    if not cells:
        sys.exit(f"FAIL power breakdown: {path} holds no cells")
    return cells


def groups_of(cell):
    kind = cell["kind"]
    split = {"leakage": cell["leakage_w"]}
    if kind == "register":
        split["register"] = cell["internal_w"]
        split["logic"] = cell["switching_w"]
    elif kind == "clock":
        split["clock"] = cell["internal_w"] + cell["switching_w"]
    elif kind == "macro":
        split["macro"] = cell["internal_w"] + cell["switching_w"]
    else:
        split["logic"] = cell["internal_w"] + cell["switching_w"]
    return split


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}"


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def filler(cell):
    return cell["kind"] == "physical" and cell["internal_w"] == cell["switching_w"] == cell["leakage_w"] == 0


def assign_units(cells):
    named = {name: named_unit(cell) for name, cell in cells.items() if not filler(cell)}
    named = {name: unit for name, unit in named.items() if unit}
    fanin = {}
    for name, cell in cells.items():
        for load in cell["fanout"]:
            fanin.setdefault(load, []).append(name)
    fanout = {name: cell["fanout"] for name, cell in cells.items()}

    # the partition's unnamed logic goes with what it drives, or with what drives it where nothing named follows
    units = dict(named)
    rules = {"fan-out": [0, 0.0], "fan-in": [0, 0.0]}
    unassigned = []
    for name, cell in cells.items():
        if name in units or filler(cell):
            continue
        unit = None
        if cell["kind"] in ("logic", "physical"):
            for rule, edges, macro_unit in (("fan-out", fanout, "ports"), ("fan-in", fanin, None)):
                unit = nearest(name, edges, cells, named, macro_unit)
                if unit:
                    rules[rule][0] += 1
                    rules[rule][1] += cell["internal_w"] + cell["switching_w"] + cell["leakage_w"]
                    break
        if unit:
            units[name] = unit
        else:
            unassigned.append(f"{name} ({cell['cell']}, {cell['kind']})")
    return units, rules, unassigned


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--report", required=True, help="report.json of the sign-off power run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent")
    args = parser.parse_args()

    with open(args.report) as stream:
        report = json.load(stream)
    try:
        figure_mw = float(report["figures"]["power_mw"])
        run_name = report["name"]
    except (KeyError, TypeError, ValueError):
        sys.exit(f"FAIL power breakdown: {args.report} gives no power_mw figure")
    cells = read_cells(args.tsv)
    units, rules, unassigned = assign_units(cells)

    # every cell counts in the groups and the total, assigned or not
    group_sum = {key: 0.0 for key, _, _ in GROUPS}
    unit_sum = {key: {group: 0.0 for group, _, _ in GROUPS} for key, _ in UNITS}
    unit_cells = {key: 0 for key, _ in UNITS}
    for name, cell in cells.items():
        unit = units.get(name)
        if unit and cell["kind"] != "physical":
            unit_cells[unit] += 1
        for group, watts in groups_of(cell).items():
            group_sum[group] += watts
            if unit:
                unit_sum[unit][group] += watts
    total = sum(group_sum.values())
    total_mw = total * 1e3
    deviation = 100 * (total_mw - figure_mw) / figure_mw
    placed = ", ".join(f"{count} cells ({watts * 1e3:.2f} mW) by {rule}" for rule, (count, watts) in rules.items())
    print(f"power breakdown {run_name}: {total_mw:.2f} mW against the sign-off's {figure_mw:.2f} mW ({deviation:+.3f}%), "
          f"placed in a unit {placed}")

    failures = []
    if abs(deviation) > args.tolerance:
        failures.append(f"the total misses the sign-off figure by {deviation:+.3f}%, more than {args.tolerance}%")
    if unassigned:
        failures.append(f"cells without a unit: {len(unassigned)}, first {', '.join(unassigned[:5])}")
    for failure in failures:
        print(f"FAIL power breakdown: {failure}")
    if failures:
        return 1

    group_rows = [[title, milliwatts(group_sum[key]), percent(group_sum[key], total), text] for key, title, text in GROUPS]
    group_rows.append(["Total", milliwatts(total), "100.0", f"sign-off figure {figure_mw:.2f} mW"])
    unit_rows = []
    for key, title in UNITS:
        watts = sum(unit_sum[key].values())
        unit_rows.append([title, str(unit_cells[key])] + [milliwatts(unit_sum[key][group]) for group, _, _ in GROUPS]
                         + [milliwatts(watts), percent(watts, total)])
    unit_rows.append(["Total", str(sum(unit_cells.values()))] + [milliwatts(group_sum[group]) for group, _, _ in GROUPS]
                     + [milliwatts(total), "100.0"])
    with open(args.out, "w") as stream:
        stream.write(list_table(f"Power by group, {run_name} (mW)", ["Group", "Power", "Share (%)", "Holds"],
                                group_rows, [20, 10, 10, 60]))
        stream.write("\n")
        stream.write(list_table(f"Power by unit, {run_name} (mW)",
                                ["Unit", "Cells", "Clock", "Register", "Combinational", "Macros", "Leakage", "Total", "Share (%)"],
                                unit_rows, [30, 8, 8, 8, 8, 8, 8, 8, 8]))
    print(f"PASS power breakdown: {run_name} within {args.tolerance}% of the sign-off figure, every cell in a unit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
