import argparse
import sys


def read_totals(path):
    totals = {"internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0, "total_w": 0.0}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: unexpected header {header}")
        count = 0
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            for key, text in zip(header[2:], fields[2:]):
                totals[key] += float(text)
            count += 1
    if count == 0:
        raise ValueError(f"{path}: no instances")
    return totals, count


def main():
    parser = argparse.ArgumentParser(
        description="power of a bench window at another clock period: the same switching per cycle, the same leakage")
    parser.add_argument("instances", help="instances.tsv of a sign-off power run")
    parser.add_argument("--period", type=float, required=True, help="core clock period of the run, ns")
    parser.add_argument("--at", type=float, required=True, help="period to report at, ns")
    arguments = parser.parse_args()
    try:
        totals, count = read_totals(arguments.instances)
    except (OSError, ValueError) as error:
        print(f"FAIL power at period: {error}")
        return 1
    dynamic = totals["internal_w"] + totals["switching_w"]
    if abs(dynamic + totals["leakage_w"] - totals["total_w"]) > 1e-6 * max(1.0, totals["total_w"]):
        print("FAIL power at period: the columns do not add up to total_w")
        return 1
    scaled = totals["leakage_w"] + dynamic * arguments.period / arguments.at
    print(f"instances {count}")
    print(f"at {arguments.period:.3f} ns: {totals['total_w'] * 1e3:.2f} mW "
          f"(internal {totals['internal_w'] * 1e3:.2f}, switching {totals['switching_w'] * 1e3:.2f}, "
          f"leakage {totals['leakage_w'] * 1e3:.2f})")
    print(f"at {arguments.at:.3f} ns: {scaled * 1e3:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
