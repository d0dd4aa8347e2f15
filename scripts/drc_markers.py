#!/usr/bin/env python3
import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description="count the markers of a KLayout DRC report")
    parser.add_argument("report")
    parser.add_argument("--log", help="the deck's log, which must show that the run ended")
    arguments = parser.parse_args()

    if arguments.log:
        text = open(arguments.log, errors="replace").read()
        if "completed in" not in text:
            print(f"FAIL drc: {arguments.log} does not show the end of the run")
            return 1
    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL drc: {arguments.report} cannot be read ({error})")
        return 1
    items = root.find("items")
    if items is None:
        print(f"FAIL drc: {arguments.report} has no items section")
        return 1
    rules = collections.Counter(item.findtext("category", "?").strip("'") for item in items.findall("item"))
    for rule, count in rules.most_common():
        print(f"marker {rule}: {count}")
    total = sum(rules.values())
    print(f"{'PASS' if total == 0 else 'FAIL'} drc: {total} markers in {arguments.report}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
