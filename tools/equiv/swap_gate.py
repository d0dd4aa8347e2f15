import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one gate of a cell type replaced by another type with the same pins.")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--into", required=True)
    parser.add_argument("--within", default="", help="start of the instance name")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    pattern = r"^(\s*)%s(\s+)(\\?%s\S*)" % (re.escape(arguments.cell), re.escape(arguments.within))
    instance = re.search(pattern, text, re.MULTILINE)
    if not instance:
        sys.exit(f"no instance of {arguments.cell} named {arguments.within}*")
    start, end = instance.span()
    replaced = instance.group(1) + arguments.into + instance.group(2) + instance.group(3)
    with open(arguments.output, "w") as output:
        output.write(text[:start] + replaced + text[end:])
    print(f"{instance.group(3)}: {arguments.cell} -> {arguments.into}")


if __name__ == "__main__":
    main()
