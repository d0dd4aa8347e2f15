import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a flat netlist into inner wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(arguments.top), text, re.MULTILINE)
    if not start:
        sys.exit(f"no module {arguments.top} in {arguments.netlist}")
    header_end = text.index(");", start.end())
    ports = [name.strip() for name in text[start.end():header_end].split(",")]
    body = text[header_end + 2:]

    for port in arguments.port:
        if port not in ports:
            sys.exit(f"no port {port} in {arguments.top}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.MULTILINE)
        body, count = declaration.subn(r"\1wire\2", body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")

    header = text[:start.end()] + ",\n    ".join(ports) + ");"
    with open(arguments.output, "w") as output:
        output.write(header + body)


if __name__ == "__main__":
    main()
