#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from decimal import ROUND_HALF_UP, Decimal

from check_floorplan import read_settings
from drop_in import (NANOMETRES, SUPPLY_USES, FootprintError, length, microns, natural, on_tap, pin_order, read_lef,
                     read_reference, read_taps, shapes_text, signal_pins)

HERE = os.path.dirname(os.path.abspath(__file__))
PREFIX = "FAIL footprint: "
FLOW = os.path.join(HERE, "..", "flow")
ASPECT = Decimal("1.6")
GROUPS = ("die", "signal pins", "pin order", "pin places", "supply pins", "taps")
# the core site and row, and half the spacing of one net's TopMetal1 straps over the partition and in the strip
SITE_WIDTH = "0.48"
ROW_HEIGHT = "3.78"
TAP_TOLERANCE = "18.9"
STRIP_TAP_TOLERANCE = "37.8"


def setting(settings, name, path):
    if name not in settings:
        raise FootprintError(f"{path} sets no {name}")
    return settings[name]


def tcl_words(text):
    return [match[1] if match[1] is not None else match[2] for match in re.finditer(r"\{([^{}]*)\}|(\S+)", text)]


def half_up(value):
    # half away from zero, as Tcl's round() in the pin and grid scripts
    return int(Decimal(value).quantize(Decimal(1), ROUND_HALF_UP))


def read_order(path):
    pins = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise FootprintError(f"{path}:{number}: unparsed line: {line.strip()}")
        group, port = words
        bus = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", port)
        if bus:
            pins += [(group, f"{bus[1]}[{bit}]") for bit in range(int(bus[2]), int(bus[3]) + 1)]
        else:
            pins.append((group, port))
    if not pins:
        raise FootprintError(f"{path} lists no pins")
    return pins


def centred_start(die_width, pins, pitch, gap, site):
    # the pin script counts one gap for every distinct group
    groups = len({group for group, _ in pins})
    span = (len(pins) - 1) * pitch + (groups - 1) * gap
    return half_up(Decimal(die_width - span) / 2 / site) * site


def rect_sizes(rects):
    return sorted((rect[0], rect[3] - rect[1], rect[4] - rect[2]) for rect in rects)


def sizes_text(sizes):
    return "; ".join(f"{layer} {microns(width)} x {microns(height)}" for layer, width, height in sizes)


def check_die(die, settings, arguments, found):
    width, height = die
    site = length(arguments.site_width, "--site-width")
    row = length(arguments.row_height, "--row-height")
    if width % site:
        found["die"].append(f"die: width {microns(width)} um is not a whole number of {microns(site)} um sites")
    if height % row:
        found["die"].append(f"die: height {microns(height)} um is not a whole number of {microns(row)} um rows")
    for name, value in (("die_width", width), ("die_height", height)):
        planned = length(setting(settings, name, arguments.settings), name)
        if value != planned:
            found["die"].append(f"die: {name.split('_')[1]} {microns(value)} um, planned {name} {microns(planned)} um")
    off = abs(Decimal(width) / ASPECT - height)
    if off > row:
        found["die"].append(f"die: {microns(width)} x {microns(height)} um lies {off / NANOMETRES:.3f} um from {ASPECT}:1, "
                            f"more than one row")
    if width <= height:
        found["die"].append(f"die: {microns(width)} x {microns(height)} um has its long side west and east")
    sites = Decimal(width) / site
    rows = Decimal(height) / row
    print(f"die {microns(width)} x {microns(height)} um: {sites.normalize():f} sites of {microns(site)} um, "
          f"{rows.normalize():f} rows of {microns(row)} um")
    return sites, rows


def check_signals(reference, new, shift, order_names, found):
    old_pins = signal_pins(reference)
    new_pins = signal_pins(new)
    for name in sorted(set(old_pins) | set(new_pins), key=natural):
        if name not in new_pins:
            found["signal pins"].append(f"signal pin {name}: missing")
            continue
        if name not in old_pins:
            found["signal pins"].append(f"signal pin {name}: not in the reference")
            continue
        old, pin = old_pins[name], new_pins[name]
        for field in ("direction", "use"):
            if pin[field] != old[field]:
                found["signal pins"].append(f"signal pin {name}: {field} {pin[field]}, reference {old[field]}")
        if rect_sizes(pin["rects"]) != rect_sizes(old["rects"]):
            found["signal pins"].append(f"signal pin {name}: shapes {sizes_text(rect_sizes(pin['rects']))}, "
                                        f"reference {sizes_text(rect_sizes(old['rects']))}")
            continue

        planned = sorted((rect[0], rect[1] + shift, rect[2], rect[3] + shift, rect[4]) for rect in old["rects"])
        if pin["rects"] != planned:
            found["pin places"].append(f"signal pin {name}: shapes {shapes_text(pin['rects'])}, planned {shapes_text(planned)}")

    old_order = pin_order(reference)
    new_order = pin_order(new)
    if order_names != old_order["south"]:
        found["pin order"].append(f"the order file does not list the reference's {len(old_order['south'])} south pins "
                                  "in their order")
    for edge in sorted(set(old_order) | set(new_order)):
        old_names = old_order.get(edge, [])
        names = new_order.get(edge, [])
        if len(names) != len(old_names):
            found["pin order"].append(f"pin order {edge}: {len(names)} pins, reference {len(old_names)}")
        for position, (old_name, name) in enumerate(zip(old_names, names), 1):
            if name != old_name:
                found["pin order"].append(f"pin order {edge}: position {position} is {name}, reference {old_name}")


def planned_taps(settings, die, arguments):
    width, height = die
    path = arguments.settings
    partition = dict(zip(*[iter(tcl_words(setting(settings, "partition_taps", path)))] * 2))
    strip_y = length(setting(settings, "strip_height", path), "strip_height") / 2
    if strip_y != int(strip_y):
        raise FootprintError(f"{path}: the middle of the strip is off the 0.001 um grid")
    partition_tolerance = length(arguments.tap_tolerance, "--tap-tolerance")
    strip_tolerance = length(arguments.strip_tap_tolerance, "--strip-tap-tolerance")

    planned = {}
    for net, text in partition.items():
        fractions = tcl_words(text)
        if not fractions or len(fractions) % 2:
            raise FootprintError(f"{path}: the taps of {net} are not pairs of fractions")
        for fx, fy in zip(fractions[::2], fractions[1::2]):
            planned.setdefault(net, []).append((Decimal(fx) * width, half_up(Decimal(fy) * height), partition_tolerance,
                                                f"{fx} W, {fy} H"))
    ground = setting(settings, "ground_net", path)
    for fx in tcl_words(setting(settings, "strip_ground_taps", path)):
        planned.setdefault(ground, []).append((Decimal(fx) * width, int(strip_y), strip_tolerance, f"{fx} W, strip"))

    # the always-on taps lie in the strip below the decoder rail's
    block_power = setting(settings, "block_power_net", path)
    if block_power not in planned:
        raise FootprintError(f"{path}: partition_taps has no taps of {block_power}")
    for x, _, _, label in list(planned[block_power]):
        planned.setdefault(setting(settings, "power_net", path), []).append(
            (x, int(strip_y), strip_tolerance, label.split(",")[0] + ", strip"))
    return planned


def check_supplies(reference, new, taps, planned, layer, config, found):
    old_supplies = {name: pin for name, pin in reference["pins"].items() if pin["use"] in SUPPLY_USES}
    new_supplies = {name: pin for name, pin in new["pins"].items() if pin["use"] in SUPPLY_USES}
    for name in sorted(set(old_supplies) | set(new_supplies)):
        if name not in new_supplies:
            found["supply pins"].append(f"supply pin {name}: missing")
        elif name not in old_supplies:
            found["supply pins"].append(f"supply pin {name}: not in the reference")
        else:
            for field in ("direction", "use"):
                if new_supplies[name][field] != old_supplies[name][field]:
                    found["supply pins"].append(f"supply pin {name}: {field} {new_supplies[name][field]}, "
                                                f"reference {old_supplies[name][field]}")
        if name not in taps:
            found["supply pins"].append(f"supply pin {name}: no tap in {config}")

    for net in sorted(taps):
        if net not in new_supplies:
            found["supply pins"].append(f"tap net {net} of {config} is no supply pin")
            continue
        for tap_layer, x, y in taps[net]:
            point = f"{tap_layer} {microns(x)} {microns(y)}"
            if tap_layer != layer:
                found["supply pins"].append(f"supply pin {net}: tap {point} is not on {layer}")
            elif not on_tap(new_supplies[net]["rects"], tap_layer, x, y):
                found["supply pins"].append(f"supply pin {net}: no {layer} shape under tap {point}")

    # each row of planned taps against the taps at the same height, in x order
    for net in sorted(set(taps) | set(planned)):
        points = taps.get(net, [])
        plan = planned.get(net, [])
        rows = sorted({y for _, y, _, _ in plan})
        for tap_layer, x, y in points:
            if y not in rows:
                found["taps"].append(f"tap {net} {tap_layer} {microns(x)} {microns(y)}: on no planned row "
                                     f"(y = {', '.join(microns(row) for row in rows) or 'none'})")
        for row in rows:
            row_plan = sorted(point for point in plan if point[1] == row)
            row_points = sorted((point for point in points if point[2] == row), key=lambda point: point[1])
            if len(row_points) != len(row_plan):
                found["taps"].append(f"tap {net} at y = {microns(row)}: {len(row_points)} taps, planned {len(row_plan)}")
                continue
            for (planned_x, _, tolerance, label), (tap_layer, x, y) in zip(row_plan, row_points):
                distance = abs(x - planned_x)
                if distance > tolerance:
                    found["taps"].append(f"tap {net} {tap_layer} {microns(x)} {microns(y)}: {distance / NANOMETRES:.3f} um "
                                         f"from the planned x {planned_x / NANOMETRES:.3f} ({label}), more than "
                                         f"{microns(tolerance)} um")


def check(arguments):
    reference = read_reference(arguments.reference)
    new = read_lef(arguments.lef)
    taps = read_taps(arguments.taps)
    settings = read_settings(arguments.settings)
    found = {group: [] for group in GROUPS}

    sites, rows = check_die(new["die"], settings, arguments, found)

    if set(pin_order(reference)) != {"south"}:
        raise FootprintError(f"{arguments.reference} has signal pins off the south edge")
    order = read_order(os.path.join(FLOW, setting(settings, "pin_order", arguments.settings)))
    pitch = length(setting(settings, "pin_pitch", arguments.settings), "pin_pitch")
    gap = length(setting(settings, "group_gap", arguments.settings), "group_gap")
    site = length(arguments.site_width, "--site-width")
    reference_start = centred_start(reference["die"][0], order, pitch, gap, site)
    start = centred_start(new["die"][0], order, pitch, gap, site)
    shift = start - reference_start
    print(f"pins: first centre {microns(start)} um, reference {microns(reference_start)} um, shift {microns(shift)} um")
    check_signals(reference, new, shift, [name for _, name in order], found)

    planned = planned_taps(settings, new["die"], arguments)
    layer = setting(settings, "grid_pin_layer", arguments.settings)
    check_supplies(reference, new, taps, planned, layer, arguments.taps, found)

    lines = [line for group in found.values() for line in group]
    for line in lines:
        print(PREFIX + line)
    if lines:
        counts = ", ".join(f"{group} {len(group_lines)}" for group, group_lines in found.items())
        print(f"{PREFIX}{len(lines)} difference{'s' if len(lines) != 1 else ''} of {arguments.lef} "
              f"against {arguments.reference} ({counts})")
        return 1

    tap_count = sum(len(points) for points in taps.values())
    print(f"PASS footprint: {arguments.lef} against {arguments.reference}: {len(signal_pins(new))} signal pins with the "
          f"reference's shapes and south order, each at its planned place (shift {microns(shift)} um), "
          f"{len(taps)} supply pins under {tap_count} taps of {arguments.taps} at the planned points, "
          f"die {microns(new['die'][0])} x {microns(new['die'][1])} um of {sites:f} sites and {rows:f} rows")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--reference", required=True)
    checking.add_argument("--lef", required=True)
    checking.add_argument("--taps", required=True, help="sign-off configuration whose [power] sources are the chip's taps")
    checking.add_argument("--settings", required=True)
    checking.add_argument("--site-width", default=SITE_WIDTH)
    checking.add_argument("--row-height", default=ROW_HEIGHT)
    checking.add_argument("--tap-tolerance", default=TAP_TOLERANCE)
    checking.add_argument("--strip-tap-tolerance", default=STRIP_TAP_TOLERANCE)
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except (FootprintError, OSError, RuntimeError, tomllib.TOMLDecodeError) as error:
        print(f"{PREFIX}{error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
