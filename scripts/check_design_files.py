"""Hold the flat design file to the slice's: equal but for the hardened block among the macros."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice")
    parser.add_argument("flat")
    parser.add_argument("--macro", action="append", required=True, help="a hardened block that the flat file leaves out")
    args = parser.parse_args()
    with open(args.slice) as file:
        expected = json.load(file)
    with open(args.flat) as file:
        flat = json.load(file)
    missing = [name for name in args.macro if name not in expected["macros"]]
    if missing:
        sys.exit(f"FAIL design files: {args.slice} has no macro {' '.join(missing)}")
    expected["macros"] = [name for name in expected["macros"] if name not in args.macro]
    differing = sorted(key for key in set(expected) | set(flat) if expected.get(key) != flat.get(key))
    if differing:
        sys.exit(f"FAIL design files: {args.flat} differs from {args.slice} in {' '.join(differing)}")
    print(f"PASS design files: {args.flat} equals {args.slice} without {' '.join(args.macro)}")


if __name__ == "__main__":
    main()
