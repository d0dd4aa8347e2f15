#!/usr/bin/env python3
"""Compare layout files with the SHA-1 sums of a reference build."""
import argparse
import hashlib
import os
import sys


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_reference(path):
    sums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 40:
                raise SystemExit(f"FAIL same layout: {path}:{number} does not read as a sum and a file name")
            sums[fields[1]] = fields[0]
    if not sums:
        raise SystemExit(f"FAIL same layout: {path} lists no file")
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="sums of the reference build, one 'SHA1 NAME' a line")
    parser.add_argument("--build", required=True, help="folder that holds the files under the reference's names")
    args = parser.parse_args()

    sums = read_reference(args.reference)
    failures = 0
    for name, expected in sorted(sums.items()):
        path = os.path.join(args.build, name)
        if not os.path.isfile(path):
            print(f"FAIL same layout: {name} is missing from {args.build}")
            failures += 1
            continue
        found = sha1(path)
        if found != expected:
            print(f"FAIL same layout: {name} has sum {found}, the reference {expected}")
            failures += 1
    if failures:
        print(f"FAIL same layout: {failures} of {len(sums)} files differ from {args.reference}")
        return 1
    print(f"PASS same layout: {len(sums)} files of {args.build} byte-equal to {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
