#!/usr/bin/env python3
import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with one scan input re-wired past its predecessor")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True, help="chain members as written by trace_chains.py")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--index", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    members = {}
    for line in open(arguments.table):
        chain, index, name = line.split()
        if int(chain) == arguments.chain:
            members[int(index)] = name
    if arguments.index < 1 or arguments.index not in members:
        print(f"chain {arguments.chain} has no flop {arguments.index} with a predecessor")
        return 1
    target = members[arguments.index]
    skipped = members[arguments.index - 1]
    if "/" in target:
        print("only flat netlists can be re-wired")
        return 1

    text = open(arguments.netlist).read()
    statements = {}
    for name in (target, skipped):
        match = re.search(r"\s" + re.escape(escaped(name)) + r"\s*\((.*?)\);", text, re.S)
        if not match:
            print(f"no instance {name} in {arguments.netlist}")
            return 1
        statements[name] = match
    source = re.search(r"\.SCD\((.*?)\)\s*[,)]", statements[skipped].group(1), re.S)
    pin = re.search(r"\.SCD\((.*?)\)(?=\s*[,)])", statements[target].group(1), re.S)
    if not source or not pin:
        print("no SCD connection found")
        return 1

    # the target takes the predecessor's scan input, so the predecessor drops out of the chain
    begin = statements[target].start(1) + pin.start(1)
    end = statements[target].start(1) + pin.end(1)
    text = text[:begin] + source.group(1) + text[end:]
    open(arguments.out, "w").write(text)
    print(f"chain {arguments.chain}: {target} takes the scan input of {skipped}, which leaves the chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
