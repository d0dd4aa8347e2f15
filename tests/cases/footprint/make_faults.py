#!/usr/bin/env python3
import argparse
import importlib.util
import os
import sys
from decimal import Decimal

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "scripts"))
import footprint
from drop_in import FootprintError, read_lef, read_taps

# the drop-in case's generator writes the same four faults; only the expected lines differ
spec = importlib.util.spec_from_file_location("dropin_faults", os.path.join(HERE, "..", "dropin", "make_faults.py"))
dropin = importlib.util.module_from_spec(spec)
spec.loader.exec_module(dropin)

PREFIX = "FAIL footprint: "
GENERATOR = "# written by tests/cases/footprint/make_faults.py"


def shapes(rects):
    return "; ".join(f"{layer} {dropin.rect_text(rect)}" for layer, rect in sorted(rects))


def pin_shapes(lef, name):
    return [(layer, rect) for _, layer, rect in lef.pin(name)["rects"]]


def moved(arguments, original):
    dropin.moved(arguments)
    name = arguments.move
    faulty = dropin.Lef(os.path.join(arguments.out, "moved.lef"))
    return [f"{PREFIX}signal pin {name}: shapes {shapes(pin_shapes(faulty, name))}, "
            f"planned {shapes(pin_shapes(original, name))}"]


def swapped(arguments, original):
    dropin.swapped(arguments)
    first, second = arguments.swap
    edge = original.edge(first)[0]
    names = [name for _, name in sorted((original.edge(name)[1], name) for name in original.signals()
                                        if original.edge(name)[0] == edge)]
    lines = [f"{PREFIX}signal pin {first}: shapes {shapes(pin_shapes(original, second))}, "
             f"planned {shapes(pin_shapes(original, first))}",
             f"{PREFIX}signal pin {second}: shapes {shapes(pin_shapes(original, first))}, "
             f"planned {shapes(pin_shapes(original, second))}"]
    for position, name in enumerate(names, 1):
        if name in (first, second):
            other = second if name == first else first
            lines.append(f"{PREFIX}pin order {edge}: position {position} is {other}, reference {name}")
    return lines


def tap_removed(arguments):
    dropin.tap_removed(arguments)
    net, count = arguments.tap
    layer, x, y = read_taps(arguments.taps)[net][int(count) - 1]
    point = f"{layer} {Decimal(x) / 1000:.3f} {Decimal(y) / 1000:.3f}"
    return [f"{PREFIX}supply pin {net}: no {layer} shape under tap {point}"]


def grown(arguments, original):
    dropin.grown(arguments)
    width = original.size[1]
    lines = [f"{PREFIX}die: width {width + arguments.site_width:.3f} um, planned die_width {width:.3f} um"]

    # The wider die moves the planned x of every tap, so a tap that lies near its tolerance can fall out as
    # well. Those lines come from the check's own tap rules, since they are not what this case is for.
    settings = footprint.read_settings(arguments.settings)
    options = argparse.Namespace(settings=arguments.settings, tap_tolerance=footprint.TAP_TOLERANCE,
                                 strip_tap_tolerance=footprint.STRIP_TAP_TOLERANCE)
    lef = read_lef(os.path.join(arguments.out, "grown.lef"))
    planned = footprint.planned_taps(settings, lef["die"], options)
    found = {group: [] for group in footprint.GROUPS}
    footprint.check_supplies(lef, lef, read_taps(arguments.taps), planned, settings["grid_pin_layer"], arguments.taps, found)
    return lines + [PREFIX + line for line in found["taps"]]


def stamp(path, text):
    lines = open(path).read().split("\n")
    open(path, "w").write("\n".join([f"{GENERATOR} {text}"] + lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--move", required=True, metavar="PIN")
    parser.add_argument("--swap", required=True, nargs=2, metavar="PIN")
    parser.add_argument("--tap", required=True, nargs=2, metavar=("NET", "NUMBER"))
    parser.add_argument("--track-x", type=Decimal, default=Decimal("0.48"))
    parser.add_argument("--track-y", type=Decimal, default=Decimal("0.42"))
    parser.add_argument("--site-width", type=Decimal, default=Decimal("0.48"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    original = dropin.Lef(arguments.lef)
    original.write(os.path.join(arguments.out, "unchanged.lef"))
    stamp(os.path.join(arguments.out, "unchanged.lef"), f"from {arguments.lef}, unchanged")
    print("fault unchanged: the LEF as read")
    try:
        cases = {"moved": moved(arguments, original), "swapped": swapped(arguments, original),
                 "tap": tap_removed(arguments), "grown": grown(arguments, original)}
    except (FootprintError, OSError, RuntimeError, KeyError) as error:
        dropin.fail(str(error))
    for case, lines in cases.items():
        stamp(os.path.join(arguments.out, f"{case}.lef"), f"from {arguments.lef}, fault {case}")
        open(os.path.join(arguments.out, f"{case}.expected"), "w").write("\n".join([GENERATOR] + lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
