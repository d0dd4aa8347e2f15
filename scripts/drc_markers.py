#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description="count the markers of a KLayout DRC report")
    parser.add_argument("report")
    parser.add_argument("--log", help="the deck's log, which must show that the run ended")
    parser.add_argument("--kit-cells", help="cells of the kit's own macro layouts, whose markers are listed and not counted")
    parser.add_argument("--no-filler", action="store_true",
                        help="require the log to show no filler shapes, since the filler tables were left out")
    arguments = parser.parse_args()

    if arguments.log:
        text = open(arguments.log, errors="replace").read()
        if "completed in" not in text:
            print(f"FAIL drc: {arguments.log} does not show the end of the run")
            return 1
        if arguments.no_filler:
            counts = re.findall(r"(\w+_filler) has (\d+) polygons", text)
            if not counts:
                print(f"FAIL drc: {arguments.log} gives no count of filler shapes")
                return 1
            filled = [f"{layer} ({count})" for layer, count in counts if int(count) > 0]
            if filled:
                print(f"FAIL drc: the filler tables were left out, but the layout has {', '.join(filled)}")
                return 1
            print(f"no filler shapes on {len(counts)} filler layers")
    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL drc: {arguments.report} cannot be read ({error})")
        return 1
    items = root.find("items")
    if items is None:
        print(f"FAIL drc: {arguments.report} has no items section")
        return 1
    kit = re.compile(arguments.kit_cells) if arguments.kit_cells else None
    rules = collections.Counter()
    kit_rules = collections.Counter()
    for item in items.findall("item"):
        rule = item.findtext("category", "?").strip("'")
        cell = item.findtext("cell", "?").split(":")[0]
        if kit and kit.fullmatch(cell):
            kit_rules[(rule, cell)] += 1
        else:
            rules[rule] += 1
    for (rule, cell), count in kit_rules.most_common():
        print(f"kit marker {rule} in {cell}: {count}, not counted")
    for rule, count in rules.most_common():
        print(f"marker {rule}: {count}")
    total = sum(rules.values())
    print(f"{'PASS' if total == 0 else 'FAIL'} drc: {total} markers in {arguments.report}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
