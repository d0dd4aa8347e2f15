"""Compare the flat sign-off runs with the hierarchical runs and the project's flat timing.

Prints reStructuredText tables of slack by mode and corner, power, drop per
rail and cells, and marks each difference over the threshold.  A report or
figure that is missing stops the script.
"""

import argparse
import json
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func_on", "func_off", "shift"]


def load(path):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL compare: {path}: {error}")


def figure(report, name):
    value = report["figures"].get(name)
    if value is None:
        sys.exit(f"FAIL compare: {report['name']} has no figure {name}")
    return value


def drops(report):
    found = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\S+)", item["name"])
        value = re.match(r"([0-9.]+) %", item["text"])
        if not match or not value:
            sys.exit(f"FAIL compare: {report['name']}: ir item {item['name']} is not read")
        found[match.group(1)] = float(value.group(1))
    return found


def flat_timing(path):
    found = {}
    pattern = re.compile(r"^(\S+)\s+(\S+)\s+PASS setup (-?[0-9.]+) \S+ hold (-?[0-9.]+)")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                found[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
            elif line.split() and line.split()[0] in MODES:
                sys.exit(f"FAIL compare: {path}: line not read: {line.strip()}")
    if len(found) != len(MODES) * len(CORNERS):
        sys.exit(f"FAIL compare: {path}: {len(found)} mode and corner runs, expected {len(MODES) * len(CORNERS)}")
    return found


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append("   * - " + str(row[0]))
        out += ["     - " + str(cell) for cell in row[1:]]
    return "\n".join(out) + "\n"


def differ(first, second, scale, threshold):
    return abs(first - second) > threshold / 100.0 * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="report.json of the flat run at the decoder's peak")
    parser.add_argument("--streaming", required=True, help="report.json of the flat run at the strip's peak")
    parser.add_argument("--core", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--flat-timing", required=True, help="summary of the project's own flat timing")
    parser.add_argument("--period", type=float, default=6.666)
    parser.add_argument("--threshold", type=float, default=2.0)
    args = parser.parse_args()

    flat, streaming, core, top = (load(path) for path in (args.flat, args.streaming, args.core, args.slice))
    own = flat_timing(args.flat_timing)
    marks = []

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            cells = [mode, corner.split("_")[0]]
            for kind, index in (("setup", 0), ("hold", 1)):
                signed = figure(flat, f"{kind}_slack_{mode}_{corner}_ns")
                hierarchical = figure(top, f"{kind}_slack_{mode}_{corner}_ns")
                project = own[(mode, corner)][index]
                mark = ""
                if differ(signed, project, args.period, args.threshold):
                    mark = " *"
                    marks.append(f"{kind} {mode} {corner}: flat run {signed:.3f}, own flat timing {project:.3f}")
                cells += [f"{signed:.3f}{mark}", f"{project:.3f}", f"{hierarchical:.3f}"]
            rows.append(cells)
    print("Slack in ns: the flat run, the project's flat timing and the hierarchical slice run")
    print("(* more than {:.0f}% of the period from the project's flat timing)\n".format(args.threshold))
    print(table(["Mode", "Corner", "Setup flat", "Setup own flat", "Setup slice", "Hold flat", "Hold own flat",
                 "Hold slice"], rows))

    rows = []
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "macro_power_mw", "workload_ns"):
        rows.append([name, f"{figure(flat, name):.3f}", f"{figure(streaming, name):.3f}", f"{figure(core, name):.3f}",
                     f"{figure(top, name):.3f}"])
    # the slice's run counts the partition as a macro at the partition's own run
    strip = figure(top, "power_mw") - figure(top, "macro_power_mw")
    rows.append(["strip alone (slice run less the partition)", "", "", "", f"{strip:.3f}"])
    print("Power: the flat runs at the decoder's and the strip's peak, the partition's run and the slice's run\n")
    print(table(["Figure", "Flat, decoder peak", "Flat, streaming", "gldpc_core", "gldpc_slice"], rows))

    flat_drop, streaming_drop, core_drop, top_drop = (drops(report) for report in (flat, streaming, core, top))
    rows = []
    for rail in sorted(set(flat_drop) | set(streaming_drop)):
        rows.append([rail, f"{flat_drop.get(rail, float('nan')):.3f}", f"{streaming_drop.get(rail, float('nan')):.3f}",
                     f"{core_drop[rail]:.3f}" if rail in core_drop else "", f"{top_drop[rail]:.3f}" if rail in top_drop else ""])
    print("Static drop in % of 1.20 V\n")
    print(table(["Rail", "Flat, decoder peak", "Flat, streaming", "gldpc_core", "gldpc_slice"], rows))

    rows = []
    for name in ("synth_cells", "logic_cells", "placed_cells", "cell_area_um2"):
        rows.append([name, figure(flat, name), figure(core, name), figure(top, name)])
    print("Cells\n")
    print(table(["Figure", "Flat", "gldpc_core", "gldpc_slice"], rows))

    for mark in marks:
        print(f"over {args.threshold:.0f}%: {mark}")


if __name__ == "__main__":
    main()
