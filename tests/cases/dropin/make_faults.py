#!/usr/bin/env python3
import argparse
import os
import sys
from decimal import Decimal

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "scripts"))
from drop_in import FootprintError, read_taps

PREFIX = "FAIL drop-in: "


def fail(message):
    sys.exit(f"fault: {message}")


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def rect_text(rect):
    return " ".join(f"{value:.3f}" for value in rect)


class Lef:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.pins = {}
        self.size = None
        name = None
        layer = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None:
                self.size = (index, Decimal(words[1]), Decimal(words[3]))
            elif words[0] == "PIN" and name is None:
                name = words[1]
                self.pins[name] = {"use": "SIGNAL", "rects": []}
            elif name is None:
                continue
            elif words[:2] == ["END", name]:
                name = None
            elif words[0] == "USE":
                self.pins[name]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                self.pins[name]["rects"].append((index, layer, tuple(Decimal(value) for value in words[1:5])))
        if self.size is None:
            fail(f"{path} has no SIZE")

    def pin(self, name):
        if name not in self.pins or not self.pins[name]["rects"]:
            fail(f"no pin {name} with shapes")
        return self.pins[name]

    def set_rect(self, index, rect):
        indent = self.lines[index][:len(self.lines[index]) - len(self.lines[index].lstrip())]
        self.lines[index] = f"{indent}RECT  {' '.join(number(value) for value in rect)} ;"

    def edge(self, name):
        rects = [rect for _, _, rect in self.pin(name)["rects"]]
        left, bottom = min(rect[0] for rect in rects), min(rect[1] for rect in rects)
        right, top = max(rect[2] for rect in rects), max(rect[3] for rect in rects)
        width, height = self.size[1:]
        touched = [edge for edge, hit in (("south", bottom == 0), ("west", left == 0), ("north", top == height),
                                          ("east", right == width)) if hit]
        if len(touched) != 1:
            fail(f"pin {name} touches {len(touched)} die edges, one expected")
        along = (left + right) / 2 if touched[0] in ("south", "north") else (bottom + top) / 2
        return touched[0], along

    def signals(self):
        return [name for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")]

    def write(self, path):
        open(path, "w").write("\n".join(self.lines))


def layer_lines(name, old_rects, new_rects):
    # one expected line for each layer whose rectangles the fault changes
    lines = []
    for layer in sorted({layer for layer, _ in old_rects}):
        old = sorted(rect for rect_layer, rect in old_rects if rect_layer == layer)
        new = sorted(rect for rect_layer, rect in new_rects if rect_layer == layer)
        if old != new:
            lines.append(f"{PREFIX}pin {name}: rectangles on {layer} differ, reference {'; '.join(map(rect_text, old))}, "
                         f"new {'; '.join(map(rect_text, new))}")
    return lines


def moved(arguments):
    lef = Lef(arguments.lef)
    name = arguments.move
    edge, along = lef.edge(name)
    shift = (arguments.track_x, Decimal(0)) if edge in ("south", "north") else (Decimal(0), arguments.track_y)
    old_rects = [(layer, rect) for _, layer, rect in lef.pin(name)["rects"]]
    new_rects = [(layer, (rect[0] + shift[0], rect[1] + shift[1], rect[2] + shift[0], rect[3] + shift[1]))
                 for layer, rect in old_rects]

    # the move must stay inside the die and pass no other pin of the edge, or the order would change too
    if any(rect[2] > lef.size[1] or rect[3] > lef.size[2] for _, rect in new_rects):
        fail(f"pin {name} moved by one track leaves the die")
    step = max(shift)
    for other in lef.signals():
        if other != name and lef.edge(other)[0] == edge and along <= lef.edge(other)[1] <= along + step:
            fail(f"pin {name} moved by one track reaches pin {other}")

    for (index, _, _), (_, rect) in zip(lef.pin(name)["rects"], new_rects):
        lef.set_rect(index, rect)
    lef.write(os.path.join(arguments.out, "moved.lef"))
    axis = "x" if shift[0] else "y"
    print(f"fault moved: pin {name} on the {edge} edge moved by {step} um in {axis}")
    return layer_lines(name, old_rects, new_rects)


def swapped(arguments):
    lef = Lef(arguments.lef)
    first, second = arguments.swap
    edge = lef.edge(first)[0]
    if lef.edge(second)[0] != edge:
        fail(f"pins {first} and {second} lie on different edges")
    first_rects = lef.pin(first)["rects"]
    second_rects = lef.pin(second)["rects"]
    if [layer for _, layer, _ in first_rects] != [layer for _, layer, _ in second_rects]:
        fail(f"pins {first} and {second} differ in their layers or number of shapes")
    order = sorted((lef.edge(name)[1], name) for name in lef.signals() if lef.edge(name)[0] == edge)
    names = [name for _, name in order]

    for (first_index, _, first_rect), (second_index, _, second_rect) in zip(first_rects, second_rects):
        lef.set_rect(first_index, second_rect)
        lef.set_rect(second_index, first_rect)
    lef.write(os.path.join(arguments.out, "swapped.lef"))
    print(f"fault swapped: pins {first} and {second} on the {edge} edge exchange their shapes")

    first_shapes = [(layer, rect) for _, layer, rect in first_rects]
    second_shapes = [(layer, rect) for _, layer, rect in second_rects]
    lines = layer_lines(first, first_shapes, second_shapes) + layer_lines(second, second_shapes, first_shapes)
    for position, name in enumerate(names, 1):
        if name in (first, second):
            other = second if name == first else first
            lines.append(f"{PREFIX}pin order {edge}: position {position} differs, reference {name}, new {other}")
    return lines


def covers(layer, rect, point):
    return layer == point[0] and rect[0] <= point[1] <= rect[2] and rect[1] <= point[2] <= rect[3]


def tap_removed(arguments):
    lef = Lef(arguments.lef)
    net, count = arguments.tap
    taps = read_taps(arguments.taps)
    if net not in taps or not 1 <= int(count) <= len(taps[net]):
        fail(f"{arguments.taps} has no tap {count} of {net}")
    points = [(layer, Decimal(x) / 1000, Decimal(y) / 1000) for layer, x, y in taps[net]]
    layer, x, y = points[int(count) - 1]

    rects = lef.pin(net)["rects"]
    removed = [(index, rect_layer, rect) for index, rect_layer, rect in rects if covers(rect_layer, rect, (layer, x, y))]
    if not removed:
        fail(f"no shape of {net} lies at its tap {count}")
    for point in points[:int(count) - 1] + points[int(count):]:
        if any(covers(rect_layer, rect, point) for _, rect_layer, rect in removed):
            fail(f"a shape of {net} at tap {count} also lies at another tap")
    if len(removed) == len(rects):
        fail(f"pin {net} would keep no shape")

    lef.lines = [line for index, line in enumerate(lef.lines) if index not in {item[0] for item in removed}]
    lef.write(os.path.join(arguments.out, "tap.lef"))
    point = f"{layer} {x:.3f} {y:.3f}"
    print(f"fault tap: {len(removed)} shape of {net} taken away at tap {count} ({point})")
    shapes = "; ".join(f"{rect_layer} {rect_text(rect)}" for _, rect_layer, rect in sorted(removed, key=lambda item: item[1:]))
    return [f"{PREFIX}supply pin {net}: shapes at tap {point} differ, reference {shapes}, new none"]


def grown(arguments):
    lef = Lef(arguments.lef)
    index, width, height = lef.size
    for name in lef.signals():
        if lef.edge(name)[0] == "east":
            fail(f"pin {name} lies on the east edge, which the grown die moves")
    line = lef.lines[index]
    lef.lines[index] = f"{line[:len(line) - len(line.lstrip())]}SIZE {number(width + arguments.site_width)} BY {number(height)} ;"
    lef.write(os.path.join(arguments.out, "grown.lef"))
    print(f"fault grown: die {width} x {height} grown east by one site ({arguments.site_width} um)")
    return [f"{PREFIX}die: size differs, reference {width:.3f} x {height:.3f}, new {width + arguments.site_width:.3f} x {height:.3f}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--move", required=True, metavar="PIN")
    parser.add_argument("--swap", required=True, nargs=2, metavar="PIN")
    parser.add_argument("--tap", required=True, nargs=2, metavar=("NET", "NUMBER"))
    # Metal2 tracks of the south and north pins, Metal3 tracks of the west and east ones, the core site
    parser.add_argument("--track-x", type=Decimal, default=Decimal("0.48"))
    parser.add_argument("--track-y", type=Decimal, default=Decimal("0.42"))
    parser.add_argument("--site-width", type=Decimal, default=Decimal("0.48"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    Lef(arguments.lef).write(os.path.join(arguments.out, "unchanged.lef"))
    print("fault unchanged: the LEF as read")
    try:
        cases = {"moved": moved(arguments), "swapped": swapped(arguments), "tap": tap_removed(arguments),
                 "grown": grown(arguments)}
    except (FootprintError, OSError) as error:
        fail(str(error))
    for case, lines in cases.items():
        open(os.path.join(arguments.out, f"{case}.expected"), "w").write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
