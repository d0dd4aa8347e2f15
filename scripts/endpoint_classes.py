"""Count the endpoints whose setup-type slack falls below a threshold, by path class and clock.

The tables come from flow/endpoint_slack.tcl, one per mode.  A line that is not
read, a header that does not match the options, or (with --strict) an endpoint
that no class takes stops the script with FAIL.
"""

import argparse
import re
import sys

COLUMNS = ["endpoint", "check", "launch", "capture", "slack", "start", "start_cell", "end_cell", "through"]
CHECKS = {"setup", "recovery", "output", "max_delay", "gating", "data", "latch"}
HEADERS = {"mode", "design", "parasitics", "constraints", "clock", "reference", "endpoints"}

GATE_CELL = re.compile(r"^sg13g2_slgcp_")
MACRO_CELL = re.compile(r"^RM_IHPSG13_")
HAMMING = re.compile(r"^u_core\.u_datapath\.(hamming\[\d+\]|\w*ham)")
AXI = re.compile(r"^(u_axi_regs\.|s_axi_\w+(\[\d+\])?$)")
STRIP_PORT = re.compile(r"^(u_port_in\.|u_port_out\.|(llr|dec)_\w+(\[\d+\])?$)")
SCAN_PORT = re.compile(r"^scan_(in|out)\[\d+\]$")
CLASSES = [
    ("hamming", "Hamming Chase datapath"),
    ("axi", "AXI registers and s_axi ports"),
    ("enables", "recovery and clock-gate enables"),
    ("macro_in", "macro inputs"),
    ("macro_out", "SRAM read into the bank register"),
    ("strip_port", "strip port flops"),
    ("other", "other"),
]

# units of the remaining endpoints, by the endpoint's instance
UNITS = [
    (r"u_core\.u_datapath\.(sampled|fetched|rotated)_", "read crossbar"),
    (r"u_core\.u_datapath\.lane_", "variable adders"),
    (r"u_core\.u_datapath\.delay_(stage|valid)", "delay line"),
    (r"u_core\.u_datapath\.(due_|spc_due)", "due select"),
    (r"u_core\.u_datapath\.parity\[", "SPC processors"),
    (r"u_core\.u_datapath\.added_", "LLR add"),
    (r"u_core\.u_datapath\.returned_", "write crossbar"),
    (r"u_core\.u_datapath\.wr_", "write registers"),
    (r"u_core\.u_datapath\.out_", "output-pass decisions"),
    (r"u_core\.u_datapath\.u_syndrome\.", "syndrome"),
    (r"u_core\.u_scheduler\.", "scheduler"),
    (r"u_core\.u_loader\.", "loader"),
    (r"u_core\.u_output\.", "output unit"),
    (r"u_core\.u_memories\.u_bist\.", "memory BIST"),
    (r"u_core\.u_memories\.u_(llr|msg)_bank_\d+\.", "bank registers"),
    (r"u_counters\.", "counters"),
    (r"u_power_seq\.", "power sequencer"),
    (r"u_(core|axi|config)_reset_sync\.", "reset synchronizers"),
    (r"_\d+_/", "reset select"),
]
UNITS = [(re.compile("^" + pattern), name) for pattern, name in UNITS]


def fail(message):
    sys.exit(f"FAIL endpoint classes: {message}")


def pairs(values, option):
    found = {}
    for value in values:
        key, _, number = value.partition("=")
        try:
            found[key] = float(number)
        except ValueError:
            fail(f"{option} {value} is not KEY=NS")
    return found


def instance(pin):
    return pin.rpartition("/")[0] or pin


def read_table(path, mode, periods):
    header = {"clock": {}}
    rows = {}
    unconstrained = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    columns_seen = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        fields = line.split("\t")
        if line.startswith("# "):
            key = fields[0][2:]
            if key not in HEADERS or len(fields) < 2:
                fail(f"{where}: unread header line '{line}'")
            try:
                if key == "clock":
                    if len(fields) != 3:
                        raise ValueError
                    header["clock"][fields[1]] = float(fields[2])
                elif key == "endpoints":
                    header["endpoints"] = int(fields[1])
                else:
                    header.setdefault(key, fields[1])
            except ValueError:
                fail(f"{where}: unread header line '{line}'")
            continue
        if not columns_seen:
            if fields != COLUMNS:
                fail(f"{where}: expected the column line, read '{line}'")
            columns_seen = True
            continue
        if len(fields) != len(COLUMNS):
            fail(f"{where}: {len(fields)} fields in '{line}'")
        row = dict(zip(COLUMNS, fields))
        clocks = set(header["clock"]) | {"-"}
        if row["launch"] not in clocks or row["capture"] not in clocks:
            fail(f"{where}: unknown clock in '{line}'")
        if row["check"] == "none":
            if row["slack"] != "inf":
                fail(f"{where}: unconstrained endpoint with slack {row['slack']}")
            unconstrained.add(row["endpoint"])
            continue
        if row["check"] not in CHECKS:
            fail(f"{where}: unknown check '{row['check']}'")
        try:
            row["slack"] = float(row["slack"])
        except ValueError:
            fail(f"{where}: slack '{row['slack']}' is not a number")
        rows.setdefault(row["endpoint"], []).append(row)

    if header.get("mode") != mode:
        fail(f"{path} holds mode {header.get('mode')}, expected {mode}")
    if not columns_seen:
        fail(f"{path} has no column line")
    if set(periods) != set(header["clock"]):
        fail(f"{path} holds clocks {', '.join(sorted(header['clock']))}, periods given for {', '.join(sorted(periods))}")
    for clock, period in periods.items():
        if abs(header["clock"][clock] - period) > 0.0005:
            fail(f"{path}: {clock} period {header['clock'][clock]}, expected {period}")
    if not rows:
        fail(f"{path} holds no timed endpoint")
    total = len(rows) + len(unconstrained)
    if header.get("endpoints") != total or set(rows) & unconstrained:
        fail(f"{path}: {total} endpoints read against {header.get('endpoints')} in its header")
    return rows, unconstrained


def threshold_of(row, thresholds):
    keys = [f"{row['launch']}:{row['capture']}", row["capture"]]
    if row["check"] == "max_delay":
        keys.insert(0, "max_delay")
    for key in keys:
        if key in thresholds:
            return thresholds[key]
    fail(f"no threshold for {row['endpoint']} (tried {', '.join(keys)})")


def classify(row, strict):
    end = row["endpoint"]
    start = row["start"]
    units = row["through"].split(",")
    if row["check"] in ("recovery", "gating"):
        return "enables", row["check"]
    if GATE_CELL.match(row["end_cell"]):
        return "enables", "clock gate"
    if MACRO_CELL.match(row["end_cell"]):
        return "macro_in", ""
    if MACRO_CELL.match(row["start_cell"]):
        return "macro_out", ""
    if HAMMING.match(end) or HAMMING.match(start) or any(HAMMING.match(unit) for unit in units):
        return "hamming", ""
    if AXI.match(end) or AXI.match(start):
        return "axi", ""
    if STRIP_PORT.match(end) or STRIP_PORT.match(start):
        return "strip_port", ""
    if SCAN_PORT.match(end) or SCAN_PORT.match(start):
        return "other", "scan ports"
    for pattern, name in UNITS:
        if pattern.match(end):
            return "other", name
    if strict:
        fail(f"no class takes {end} (from {start})")
    return "other", instance(end).rpartition(".")[0] or "top"


def clock_label(row):
    if row["launch"] not in ("-", row["capture"]):
        return f"{row['capture']} from {row['launch']}"
    return row["capture"] if row["capture"] != "-" else "unclocked"


def judge(rows, thresholds, strict):
    endpoints = {}
    for end, found in rows.items():
        margins = [(row["slack"] - threshold_of(row, thresholds), row) for row in found]
        margin, row = min(margins, key=lambda item: item[0])
        kind, unit = classify(row, strict)
        endpoints[end] = {
            "end": end,
            "start": row["start"],
            "check": row["check"],
            "margin": margin,
            "slack": min(row["slack"] for row in found),
            "class": kind,
            "unit": unit,
            "clock": clock_label(row),
        }
    return endpoints


def tally(endpoints, near):
    groups = {}
    for item in endpoints.values():
        key = (item["class"], item["unit"], item["clock"])
        group = groups.setdefault(key, {"endpoints": 0, "below": 0, "near": 0, "worst": None})
        group["endpoints"] += 1
        if item["margin"] < 0:
            group["below"] += 1
        elif item["margin"] < near:
            group["near"] += 1
        if group["worst"] is None or item["slack"] < group["worst"]:
            group["worst"] = item["slack"]
    order = [kind for kind, _ in CLASSES]
    return sorted(groups.items(), key=lambda entry: (order.index(entry[0][0]), entry[0][1], entry[0][2]))


def merge(modes):
    found = {}
    for endpoints in modes.values():
        for end, item in endpoints.items():
            found.setdefault(end, []).append(item)
    merged = {}
    for end, items in found.items():
        least = min(items, key=lambda item: item["margin"])
        merged[end] = dict(least, slack=min(item["slack"] for item in items))
    return merged


def class_name(kind, unit):
    number = [key for key, _ in CLASSES].index(kind) + 1
    name = dict(CLASSES)[kind]
    return f"{number}. {name}" + (f": {unit}" if unit else "")


def print_table(title, groups, style):
    heading = ["Class", "Clock", "Endpoints", "Below", "Worst slack (ns)", "Near misses"]
    lines = [[class_name(kind, unit), clock, str(group["endpoints"]), str(group["below"]),
              f"{group['worst']:.4f}", str(group["near"])]
             for (kind, unit, clock), group in groups]
    lines.append(["total", "", str(sum(group["endpoints"] for _, group in groups)),
                  str(sum(group["below"] for _, group in groups)),
                  f"{min(group['worst'] for _, group in groups):.4f}",
                  str(sum(group["near"] for _, group in groups))])
    widths = [max(len(line[column]) for line in lines + [heading]) for column in range(len(heading))]
    print(title)
    print()
    if style == "rst":
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip())
        print(rule)
        for line in lines:
            print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
        print(rule)
    else:
        for line in [heading] + lines:
            print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print()


def print_endpoints(modes, near):
    print("Endpoints below or near the threshold")
    print()
    for mode, endpoints in modes.items():
        chosen = sorted((item for item in endpoints.values() if item["margin"] < near), key=lambda item: item["margin"])
        for item in chosen:
            state = "below" if item["margin"] < 0 else "near"
            print(f"  {mode} {state} {item['slack']:.4f} margin {item['margin']:+.4f} {item['check']} "
                  f"{class_name(item['class'], item['unit'])} [{item['clock']}] {item['start']} -> {item['end']}")
    print()


def print_patterns(thresholds, near):
    print("Patterns, tried in this order")
    print()
    print(f"  3 check recovery or gating, or end cell matches {GATE_CELL.pattern}")
    print(f"  4 end cell matches {MACRO_CELL.pattern}")
    print(f"  5 start cell matches {MACRO_CELL.pattern}")
    print(f"  1 start, end or a unit passed through matches {HAMMING.pattern}")
    print(f"  2 start or end matches {AXI.pattern}")
    print(f"  6 start or end matches {STRIP_PORT.pattern}")
    print(f"  7 scan ports: start or end matches {SCAN_PORT.pattern}")
    for pattern, name in UNITS:
        print(f"  7 {name}: end matches {pattern.pattern}")
    print()
    print("Thresholds (ns): " + ", ".join(f"{key} {value:.3f}" for key, value in thresholds.items())
          + f"; near misses up to {near:.3f} above")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", metavar="MODE=TSV")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="period that each table must hold for the clock")
    parser.add_argument("--threshold", action="append", default=[], metavar="KEY=NS",
                        help="KEY is a capture clock, LAUNCH:CAPTURE, or max_delay")
    parser.add_argument("--near", type=float, default=0.2)
    parser.add_argument("--strict", action="store_true", help="fail on an endpoint that no class takes")
    parser.add_argument("--format", choices=["text", "rst"], default="text")
    parser.add_argument("--list", action="store_true", help="list the endpoints below and near the threshold")
    arguments = parser.parse_args()

    periods = pairs(arguments.period, "--period")
    thresholds = pairs(arguments.threshold, "--threshold")
    if not periods or not thresholds:
        fail("give --period and --threshold for every clock")

    modes = {}
    unconstrained = {}
    for table in arguments.tables:
        mode, _, path = table.partition("=")
        if not path:
            fail(f"table {table} is not MODE=TSV")
        rows, unconstrained[mode] = read_table(path, mode, periods)
        modes[mode] = judge(rows, thresholds, arguments.strict)

    print_patterns(thresholds, arguments.near)
    for mode, endpoints in modes.items():
        print_table(f"Mode {mode}", tally(endpoints, arguments.near), arguments.format)
    if len(modes) > 1:
        print_table("All modes (each endpoint once, at its least margin)",
                    tally(merge(modes), arguments.near), arguments.format)
    if arguments.list:
        print_endpoints(modes, arguments.near)
    for mode, names in unconstrained.items():
        print(f"Not timed in {mode}: {len(names)} endpoints")


if __name__ == "__main__":
    main()
