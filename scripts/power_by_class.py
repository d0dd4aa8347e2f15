#!/usr/bin/env python3
"""Power of two sign-off power runs side by side, by class of cell.

Reads the per-instance table that the sign-off's power item writes
(power/instances.tsv: instance, cell, internal_w, switching_w, leakage_w,
total_w) of each run and sums it by class, so that a rise or fall between two
layouts of the same netlist can be put on the cells that make it. The classes
come from the cell and the instance name that the flow gives the cells it
adds. Every row must parse and the totals must equal the runs' own power
figures (report.json) within 0.01 mW; otherwise the script fails.

  power_by_class.py --base RUN --new RUN [--names BASE NEW] [--out FILE]
"""
import argparse
import json
import re
import sys
from pathlib import Path

CLASSES = [
    "macros",
    "registers",
    "clock gates",
    "clock tree buffers",
    "hold cells",
    "scan_en tree",
    "repair buffers",
    "ties and fillers",
    "logic",
]


def classify(instance, cell):
    leaf = instance.rsplit(".", 1)[-1]
    if cell.startswith("RM_"):
        return "macros"
    if re.match(r"sg13g2_s?dfr", cell) or re.match(r"sg13g2_s?dfp", cell):
        return "registers"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock gates"
    if re.match(r"(clkbuf|clkload|clk_|macro_clock|register_clock_delay|axi_clock)", leaf):
        return "clock tree buffers"
    if leaf.startswith("hold") or cell.startswith("sg13g2_dlygate"):
        return "hold cells"
    if leaf.startswith("scan_en_buffer"):
        return "scan_en tree"
    if re.match(r"(rebuffer|fanout|max_|split|input|output|port_|remap|load_slew)", leaf):
        return "repair buffers"
    if re.match(r"sg13g2_(tie|fill|decap|antenna)", cell):
        return "ties and fillers"
    return "logic"


def read_run(run):
    run = Path(run)
    table = run / "power" / "instances.tsv"
    report = run / "report.json"
    for path in (table, report):
        if not path.is_file():
            sys.exit(f"FAIL power by class: {path} is missing")
    sums = {name: [0, 0.0, 0.0, 0.0] for name in CLASSES}
    with open(table) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAIL power by class: {table} has the header {header}")
        for number, line in enumerate(rows, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage, total = (float(x) for x in fields[2:6])
            except (ValueError, IndexError):
                sys.exit(f"FAIL power by class: {table}:{number} does not parse: {line.strip()}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                sys.exit(f"FAIL power by class: {table}:{number} parts do not add up to the total")
            entry = sums[classify(fields[0], fields[1])]
            entry[0] += 1
            entry[1] += internal * 1e3
            entry[2] += switching * 1e3
            entry[3] += leakage * 1e3
    figure = json.load(open(report)).get("figures", {}).get("power_mw")
    if figure is None:
        sys.exit(f"FAIL power by class: {report} has no power_mw figure")
    total = sum(v[1] + v[2] + v[3] for v in sums.values())
    if abs(total - figure) > 0.01 + 5e-5 * figure:
        sys.exit(f"FAIL power by class: {run} sums to {total:.2f} mW against its figure {figure} mW")
    return sums, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--names", nargs=2, default=["base", "new"])
    parser.add_argument("--out")
    arguments = parser.parse_args()
    base, base_figure = read_run(arguments.base)
    new, new_figure = read_run(arguments.new)
    lines = [
        f".. Written by scripts/power_by_class.py from {arguments.base} and {arguments.new}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Class",
        f"     - {arguments.names[0]}, cells",
        f"     - {arguments.names[0]}, mW",
        f"     - {arguments.names[1]}, cells",
        f"     - {arguments.names[1]}, mW",
        "     - Change, mW",
        "     - of it switching, mW",
    ]
    for name in CLASSES:
        b, n = base[name], new[name]
        b_total, n_total = sum(b[1:]), sum(n[1:])
        lines += [
            f"   * - {name}",
            f"     - {b[0]:,}",
            f"     - {b_total:.2f}",
            f"     - {n[0]:,}",
            f"     - {n_total:.2f}",
            f"     - {n_total - b_total:+.2f}",
            f"     - {n[2] - b[2]:+.2f}",
        ]
    lines += [
        "   * - total",
        f"     - {sum(v[0] for v in base.values()):,}",
        f"     - {base_figure:.2f}",
        f"     - {sum(v[0] for v in new.values()):,}",
        f"     - {new_figure:.2f}",
        f"     - {new_figure - base_figure:+.2f}",
        f"     - {sum(v[2] for v in new.values()) - sum(v[2] for v in base.values()):+.2f}",
    ]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
