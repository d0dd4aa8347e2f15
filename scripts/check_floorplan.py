#!/usr/bin/env python3
"""Hold a placed layout, its final GDS and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

# targets of the specification, by level
TARGETS = {
    "gldpc_core": {
        "utilization_pct": 48.0,
        "chains": {"clk": list(range(8))},
    },
    "gldpc_slice": {
        "utilization_pct": 48.0,
        "chains": {"clk": [8], "axi_aclk": [9]},
        "block_chains": list(range(8)),
    },
}
# The compact derivative at 65% on its own outline. Its partition keeps a margin ring of 2.1 points
# (doc/floorplan.rst, section Compact derivative) and the slice the specification's 64% to 66%.
DERIVATIVE_TARGETS = {"gldpc_core": 65.0, "gldpc_slice": 65.0}
DERIVATIVE_GROWTH = {
    "gldpc_core": {"floorplan": (-1.0, 3.0), "place": (-1.0, 7.0)},
    "gldpc_slice": {"floorplan": (-1.0, 1.0), "place": (-1.0, 5.0)},
}
ORIENTATIONS = {"N": "R0", "FS": "MX"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
ASPECT = 1.6
# the partition sits a little above the slice's figure, and a placed layout grows by its repair buffers
UTILIZATION_GROWTH = {"floorplan": (-1.0, 2.0), "place": (-1.0, 6.0)}
STAGES = ["floorplan", "place", "final"]
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
SKIPPED_CELLS = re.compile(r"^sg13g2_(fill|decap|antenna)")


def read_settings(path):
    script = (
        "source {%s}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive"
        " tcl_library tcl_patchLevel tcl_pkgPath tcl_platform tcl_version auto_path"
        " errorInfo errorCode}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n" % path
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"settings {path} do not read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def read_die(path):
    design = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif words[0] in ("ROW", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                break
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        master = words[2]
        status = orient = None
        x = y = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
        design["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
    elif section == "PINS":
        pin = {"use": "SIGNAL", "layers": [], "x": None, "y": None, "net": None}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                pin["shape"] = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED"):
                pin["x"], pin["y"] = int(words[index + 2]), int(words[index + 3])
        design["pins"][name] = pin
    elif section == "NETS":
        connections = []
        layers = set()
        index = 2
        while index < len(words):
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
                continue
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layers.add(words[index + 1])
            index += 1
        design["nets"][name] = {"connections": connections, "layers": layers}
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layer = words[index + 1]
                if not layer.startswith("+") and not layer.startswith("("):
                    design["special_layers"].add(layer)


class Check:
    def __init__(self):
        self.failures = []
        self.lines = []

    def expect(self, condition, item, detail):
        state = "pass" if condition else "FAIL"
        self.lines.append(f"{state} {item}: {detail}")
        if not condition:
            self.failures.append(item)


def box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def check_outline(check, design, settings, level):
    x0, y0, x1, y1 = design["die"]
    dbu = design["dbu"]
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    check.expect(abs(width - float(settings["die_width"])) < 0.01 and abs(height - float(settings["die_height"])) < 0.01,
                 "outline", f"die {width:.2f} x {height:.2f} um, settings {settings['die_width']} x {settings['die_height']}")
    if level == "gldpc_slice":
        check.expect(abs(width / height - ASPECT) < 0.01, "aspect", f"{width / height:.3f}, target {ASPECT}")
    else:
        slice_height = height + float(settings.get("strip_height", "nan"))
        check.expect(abs(width / slice_height - ASPECT) < 0.01, "aspect",
                     f"slice {width:.2f} x {slice_height:.2f} um is {width / slice_height:.3f}, target {ASPECT}")


def check_utilization(check, design, settings, sizes, classes, level, stage, block_design):
    dbu = design["dbu"]
    cells = macros = 0.0
    unplaced = []
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            check.expect(False, "cells", f"no LEF size for {master} ({name})")
            continue
        if component["status"] is None:
            unplaced.append(name)
        if SKIPPED_CELLS.match(master):
            continue
        area = sizes[master][0] * sizes[master][1]
        if classes.get(master) == "BLOCK":
            macros += area
        else:
            cells += area
    if stage == "place":
        check.expect(not unplaced, "placed", f"{len(unplaced)} instances unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    target = TARGETS[level]["utilization_pct"]
    check.expect(float(settings["target_utilization"]) == target, "utilization setting",
                 f"{settings['target_utilization']}%, target {target}%")
    x0, y0, x1, y1 = design["die"]
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    core_area = ((x1 - x0) / dbu - 2 * margin_x) * ((y1 - y0) / dbu - 2 * margin_y)
    if block_design is not None:
        # the partition counts by its contents, over the slice's whole core
        for component in block_design["components"].values():
            master = component["master"]
            if master not in sizes:
                raise RuntimeError(f"no LEF size for {master} in the partition")
            if SKIPPED_CELLS.match(master):
                continue
            if classes.get(master) == "BLOCK":
                macros += sizes[master][0] * sizes[master][1]
            else:
                cells += sizes[master][0] * sizes[master][1]
        macros -= sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
                      if c["master"] == "gldpc_core")
        core_area = (x1 - x0) / dbu * ((y1 - y0) / dbu - margin_y)
    elif "block_chains" in TARGETS[level]:
        raise RuntimeError("a level above the partition needs the partition's DEF (--block-def)")
    utilization = 100.0 * (cells + macros) / core_area
    low, high = TARGETS[level].get("growth", UTILIZATION_GROWTH)[stage]
    check.expect(target + low <= utilization <= target + high, "utilization",
                 f"{utilization:.2f}% ({cells:.0f} um2 cells and {macros:.0f} um2 macros over {core_area:.0f} um2),"
                 f" allowed {target + low:.0f} to {target + high:.0f}% at {stage}")


def check_macros(check, design, settings, sizes, classes):
    dbu = design["dbu"]
    halo = round(float(settings["macro_halo"]) * dbu)
    macros = {name: c for name, c in design["components"].items() if classes.get(c["master"]) == "BLOCK"}
    wrong = [f"{name} {c['orient']}" for name, c in macros.items() if c["orient"] not in ORIENTATIONS]
    check.expect(not wrong, "orientation", f"{len(macros)} macros, {len(wrong)} not R0 or MX" + (f": {wrong[0]}" if wrong else ""))
    unfixed = [name for name, c in macros.items() if c["status"] not in ("FIXED", "FIRM")]
    check.expect(not unfixed, "macros fixed", f"{len(unfixed)} macros movable" + (f": {unfixed[0]}" if unfixed else ""))
    boxes = {name: box(c, sizes, dbu) for name, c in macros.items()}
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    check.expect(not overlaps, "macro overlap", f"{len(overlaps)} overlapping pairs" + (f": {overlaps[0]}" if overlaps else ""))
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["status"] is None or component["master"] not in sizes:
            continue
        cell = box(component, sizes, dbu)
        for macro, (mx0, my0, mx1, my1) in boxes.items():
            if cell[0] < mx1 + halo and mx0 - halo < cell[2] and cell[1] < my1 + halo and my0 - halo < cell[3]:
                intruders.append(f"{name} in the keep-out of {macro}")
                break
    check.expect(not intruders, "keep-out", f"{len(intruders)} cells within {settings['macro_halo']} um of a macro"
                 + (f": {intruders[0]}" if intruders else ""))


def check_pins(check, design, settings):
    x0, y0, x1, y1 = design["die"]
    wrong_side = []
    wrong_layer = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["y"] is None:
            wrong_side.append(f"{name} unplaced")
            continue
        shape_bottom = pin["y"] + min(pin["shape"][1], pin["shape"][3])
        if shape_bottom != y0:
            wrong_side.append(f"{name} at y {pin['y'] / design['dbu']:.2f} um")
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                wrong_layer.append(f"{name} on {layer}")
    signal_pins = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    check.expect(not wrong_side, "pin side", f"{signal_pins} signal pins, {len(wrong_side)} off the south edge"
                 + (f": {wrong_side[0]}" if wrong_side else ""))
    check.expect(not wrong_layer, "pin layers", f"{len(wrong_layer)} signal pins above Metal5" + (f": {wrong_layer[0]}" if wrong_layer else ""))


def check_layers(check, design, settings):
    low, _, high = settings["routing_layers"].partition("-")
    check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, "routing layers", f"settings {settings['routing_layers']}, allowed Metal1-Metal5")
    routed = set()
    for net in design["nets"].values():
        routed |= net["layers"]
    above = sorted(layer for layer in routed if layer.startswith(("Metal", "TopMetal")) and layer not in SIGNAL_LAYERS)
    check.expect(not above, "signal wires", f"layers used {sorted(routed) or 'none yet'}" + (f", above Metal5: {above}" if above else ""))
    grid = sorted(layer for layer in design["special_layers"] if layer.startswith(("Metal", "TopMetal")))
    straps = [layer for layer in grid if layer not in GRID_LAYERS and layer not in ("Metal2", "Metal3", "Metal4")]
    check.expect(bool(grid) and not straps and "Metal5" in grid and "TopMetal1" in grid, "grid layers",
                 f"{grid}, wanted Metal5 and TopMetal1 straps with rails on Metal1")


def check_extent(check, design, gds_path, top):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(gds_path)
    tops = sorted(cell.name for cell in layout.top_cells())
    check.expect(tops == [top], "top cell", f"top cells {tops}, wanted {top} alone")
    cell = layout.cell(top)
    if cell is None:
        raise RuntimeError(f"{gds_path} has no cell {top}")

    # the die in the GDS's units
    scale = 1.0 / (design["dbu"] * layout.dbu)
    die = klayout.db.Box(*(round(value * scale) for value in design["die"]))
    layers = 0
    outside = []
    for index in layout.layer_indexes():
        extent = cell.bbox(index)
        if extent.empty():
            continue
        layers += 1
        if die.contains(extent.p1) and die.contains(extent.p2):
            continue
        beyond = [
            ("west", die.left - extent.left, klayout.db.Box(extent.left, extent.bottom, die.left, extent.top)),
            ("east", extent.right - die.right, klayout.db.Box(die.right, extent.bottom, extent.right, extent.top)),
            ("south", die.bottom - extent.bottom, klayout.db.Box(extent.left, extent.bottom, extent.right, die.bottom)),
            ("north", extent.top - die.top, klayout.db.Box(extent.left, die.top, extent.right, extent.top)),
        ]
        for side, overhang, strip in beyond:
            if overhang <= 0:
                continue
            shapes = klayout.db.Region(cell.begin_shapes_rec_touching(index, strip)) & klayout.db.Region(strip)
            part = shapes.bbox() if not shapes.is_empty() else strip
            outside.append(f"{layout.get_info(index)} {overhang * layout.dbu:.3f} um {side}"
                           f" ({part.left * layout.dbu:.3f}, {part.bottom * layout.dbu:.3f})"
                           f" to ({part.right * layout.dbu:.3f}, {part.top * layout.dbu:.3f})")
    if layers == 0:
        raise RuntimeError(f"{top} in {gds_path} holds no shape")
    check.expect(not outside, "inside die", f"{layers} layers of {top} and its cells, past the die in {len(outside)} places"
                 + (": " + "; ".join(outside) if outside else ""))


def read_spares(path):
    # instance names of a spare map of scripts/spare_map.py
    if not os.path.isfile(path):
        raise RuntimeError(f"no spare map {path}")
    with open(path) as table:
        rows = [line.split(",") for line in table if line.strip() and not line.startswith("#")]
    if not rows or rows[0][:2] != ["instance", "master"]:
        raise RuntimeError(f"{path} is not a spare map")
    return {row[0] for row in rows[1:]}


def check_chains(check, design, settings, level, spares):
    components = design["components"]
    pin_net = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            pin_net[(instance, pin)] = net_name
    drivers = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance != "PIN" and (pin in OUTPUT_PINS or components.get(instance, {}).get("master", "").startswith("RM_")):
                drivers[net_name] = (instance, pin)

    def clock_root(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for other, pin in design["nets"][net]["connections"]:
                if other == "PIN":
                    return pin
            driver = drivers.get(net)
            if driver is None:
                return None
            source = driver[0]
            net = pin_net.get((source, "CLK"), pin_net.get((source, "A")))
        return None

    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    blocks = {name for name, c in components.items() if c["master"] == "gldpc_core"}

    # repair may put buffers and inverter pairs into a chain, and past the partition the clamps
    # lie in it, so loads are searched through those cells
    def chain_loads(net, through_logic):
        loads = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, depth = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in design["nets"][current]["connections"]:
                master = components.get(instance, {}).get("master", "")
                if (pin == "SCD" and instance in scan_flops) or (instance in blocks and pin.startswith("scan_in")) \
                        or (instance == "PIN" and pin.startswith("scan_out")):
                    loads.append((instance, pin))
                    continue
                passes = pin == "A" and re.match(r"^sg13g2_(buf|dlygate|inv)", master)
                passes = passes or (through_logic and depth < 4 and master.startswith("sg13g2_") and "df" not in master)
                if passes:
                    for output in ("X", "Y"):
                        if (instance, output) in pin_net:
                            pending.append((pin_net[(instance, output)], depth + 1))
        return loads

    def trace(index):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        order = []
        through_logic = False
        while net is not None and len(order) <= len(components):
            loads = chain_loads(net, through_logic)
            if len(loads) != 1:
                return order, f"net {net} has {len(loads)} chain loads"
            instance, pin = loads[0]
            if instance == "PIN":
                return order, pin
            if instance in blocks:
                block_index = re.search(r"\d+", pin).group(0)
                net = pin_net.get((instance, f"scan_out[{block_index}]"))
                order.append(f"{instance}/scan_in[{block_index}]")
                through_logic = True
                continue
            order.append(instance)
            net = pin_net.get((instance, "Q"))
            through_logic = False
        return order, "no net"

    wanted = TARGETS[level]["chains"]
    configured = settings.get("scan_chains", "")
    expected_setting = " ".join(f"{clock} {{{' '.join(str(index) for index in indexes)}}}" for clock, indexes in wanted.items())
    check.expect(configured.split() == expected_setting.split(), "chain setting", f"'{configured}', target '{expected_setting}'")
    pattern = settings.get("synchronizer_first_stage", "")
    patterns = pattern.split()
    seen = set()
    lengths = {}
    for clock, indexes in wanted.items():
        for index in indexes:
            item = f"chain {index}"
            order, end = trace(index)
            flops = [name for name in order if name in scan_flops]
            seen |= set(flops)
            lengths[index] = len(flops)
            check.expect(end == f"scan_out[{index}]", item, f"{len(order)} elements from scan_in[{index}], ends at {end}")
            roots = {clock_root(flop) for flop in flops}
            check.expect(roots == {clock}, f"{item} clock", f"clocks {sorted(str(root) for root in roots)}, wanted {clock}")
            last = next((name for name in reversed(order) if name in scan_flops), None)
            check.expect(last is not None and not any(fnmatch.fnmatchcase(last, one) for one in patterns), f"{item} end",
                         f"last flop {last}, must match none of {pattern}")
    for index in TARGETS[level].get("block_chains", []):
        order, end = trace(index)
        inside = [name for name in order if name not in scan_flops]
        check.expect(end == f"scan_out[{index}]" and inside == [f"{name}/scan_in[{index}]" for name in sorted(blocks)],
                     f"chain {index}", f"through {inside}, ends at {end}")
    missing = sorted(scan_flops - seen)
    check.expect(not missing, "chain cover", f"{len(scan_flops)} scan flops, {len(missing)} in no chain"
                 + (f", such as {missing[0]}" if missing else ""))
    registers = {name for name, c in components.items() if re.match(r"^sg13g2_(dfrbp|dlh|dll)", c["master"])}
    plain = sorted(registers - spares)
    check.expect(not plain, "scan swap", f"{len(plain)} registers without a scan input beside {len(registers & spares)} spare flops"
                 + (f", such as {plain[0]}" if plain else ""))
    for clock, indexes in wanted.items():
        counts = [lengths[index] for index in indexes if index in lengths]
        if len(counts) > 1:
            check.expect(max(counts) - min(counts) <= max(2, max(counts) // 100), f"balance {clock}",
                         f"chain lengths {min(counts)} to {max(counts)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan, placed or final DEF")
    parser.add_argument("--settings", required=True, help="flow settings of the level (Tcl)")
    parser.add_argument("--stage", choices=STAGES, default="place")
    parser.add_argument("--gds", help="final GDS of the level, at the final stage")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beside the kit's")
    parser.add_argument("--block-def", help="DEF of the partition at the same stage (its floorplan, or placed), for a level above it")
    parser.add_argument("--spares", help="spare map of the level, whose spare flops have no scan input")
    parser.add_argument("--targets", choices=["release", "derivative"], default="release",
                        help="the specification's targets, or the compact derivative's")
    args = parser.parse_args()
    if args.targets == "derivative":
        for level, target in DERIVATIVE_TARGETS.items():
            TARGETS[level]["utilization_pct"] = target
            TARGETS[level]["growth"] = DERIVATIVE_GROWTH[level]

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2"))
    sram = os.environ.get("SRAM_DIR", os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram"))
    check = Check()
    try:
        settings = read_settings(args.settings)
        level = settings.get("top")
        if level not in TARGETS:
            raise RuntimeError(f"settings name no known level: top = {level}")
        if args.stage == "final":
            if not args.gds:
                raise RuntimeError("the final stage needs the level's GDS (--gds)")
            design = read_die(args.def_file)
            for name in ("dbu", "die"):
                if name not in design:
                    raise RuntimeError(f"{args.def_file} has no {name}")
            check_outline(check, design, settings, level)
            check_extent(check, design, args.gds, level)
            return report(check)
        lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
        lefs += [os.path.join(sram, "lef", settings[name] + ".lef") for name in ("llr_master", "message_master")]
        sizes, classes = read_lef_sizes(lefs + args.lef)
        design = read_def(args.def_file)
        for name in ("dbu", "die"):
            if name not in design:
                raise RuntimeError(f"{args.def_file} has no {name}")
        check_outline(check, design, settings, level)
        block_design = read_def(args.block_def) if args.block_def else None
        check_utilization(check, design, settings, sizes, classes, level, args.stage, block_design)
        check_macros(check, design, settings, sizes, classes)
        check_pins(check, design, settings)
        check_layers(check, design, settings)
        if args.stage == "place":
            check_chains(check, design, settings, level, read_spares(args.spares) if args.spares else set())
    except (OSError, KeyError, ValueError, RuntimeError, ImportError) as error:
        print(f"FAIL check: {type(error).__name__} {error}")
        return 1
    return report(check)


def report(check):
    for line in check.lines:
        print(line)
    print(f"{len(check.lines) - len(check.failures)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
