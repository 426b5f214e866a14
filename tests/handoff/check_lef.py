#!/usr/bin/env python3
# Abstract against the routed block's pins
import argparse
import re
import sys
from collections import Counter

TOLERANCE = 0.0005


def read_def(path):
    # outline and {pin: (direction, use, [(layer, rect)])} from the PINS section
    die = None
    pins = {}
    scale = None
    with open(path) as handle:
        inside = False
        current = None
        for line in handle:
            if not inside:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
                match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) / scale for value in match.groups())
                if line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            match = re.match(r"^\s*- (\S+) \+ NET \S+.*?(?:\+ DIRECTION (\w+))?(?: \+ USE (\w+))?\s*$", line)
            if match:
                current = [match.group(2) or "", match.group(3) or "SIGNAL", [], []]
                pins[match.group(1)] = current
                continue
            match = re.match(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                current[2].append((match.group(1), tuple(int(value) / scale for value in match.group(2, 3, 4, 5))))
                continue
            match = re.match(r"^\s*\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                if match.group(4) != "N":
                    raise ValueError("pin placement %s not handled" % match.group(4))
                x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
                current[3].extend((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
                                  for layer, rect in current[2])
                current[2] = []
    if die is None or not pins:
        raise ValueError("%s: no DIEAREA or no PINS" % path)
    return die, {name: (entry[0], entry[1], entry[3]) for name, entry in pins.items()}


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    macros = 0
    with open(path) as handle:
        pin = None
        section = None
        layer = None
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "MACRO":
                macros += 1
            elif fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                pins[pin] = ["", "SIGNAL", []]
                section = "pin"
            elif fields[0] == "OBS":
                section = "obs"
            elif fields[0] == "DIRECTION" and section == "pin":
                pins[pin][0] = fields[1]
            elif fields[0] == "USE" and section == "pin":
                pins[pin][1] = fields[1]
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT":
                values = [value for value in fields[1:] if value not in ("MASK", ";")]
                if fields[1] == "MASK":
                    values = values[1:]
                rect = tuple(float(value) for value in values[:4])
                if section == "pin":
                    pins[pin][2].append((layer, rect))
                elif section == "obs":
                    obstructions.setdefault(layer, []).append(rect)
            elif fields[0] == "POLYGON":
                raise ValueError("%s: polygons not handled" % path)
            elif fields[0] == "END" and section == "pin" and len(fields) > 1 and fields[1] == pin:
                section = None
            elif fields[0] == "END" and section == "obs" and len(fields) == 1:
                section = None
    if macros != 1 or size is None:
        raise ValueError("%s: expected one MACRO with a SIZE, found %d" % (path, macros))
    return size, pins, obstructions


def same(one, other):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(one, other))


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def edge_of(rect, width, height, notch):
    if abs(rect[1]) <= TOLERANCE:
        return "south"
    if abs(rect[0]) <= TOLERANCE:
        return "west"
    if notch:
        if abs(rect[3] - notch[1]) <= TOLERANCE and rect[0] >= notch[0] - TOLERANCE:
            return "notch south"
        if abs(rect[2] - notch[0]) <= TOLERANCE and rect[3] >= notch[1] - TOLERANCE:
            return "notch west"
    if abs(rect[3] - height) <= TOLERANCE:
        return "north"
    if abs(rect[2] - width) <= TOLERANCE:
        return "east"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--notch", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--cover-layers", nargs="*", default=[])
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--supply-shapes", type=int, required=True)
    arguments = parser.parse_args()
    notch = tuple(arguments.notch) if arguments.notch else None
    failures = []

    die, def_pins = read_def(arguments.def_file)
    size, lef_pins, obstructions = read_lef(arguments.lef)
    width, height = size
    print("check_lef: %s, %g x %g um, %d pins; %s, %d pins" % (
        arguments.lef, width, height, len(lef_pins), arguments.def_file, len(def_pins)))

    # outline
    if not same((0, 0, width, height), die):
        failures.append("SIZE %g x %g differs from the DEF die %s" % (width, height, die))

    # every pin, its direction and its shapes
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append("pin %s of the DEF is missing from the LEF" % name)
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append("pin %s of the LEF is not in the DEF" % name)
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_use, def_shapes = def_pins[name]
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if def_direction.upper() != lef_direction.upper() or def_use.upper() != lef_use.upper():
            failures.append("pin %s is %s %s in the LEF and %s %s in the DEF" % (
                name, lef_direction, lef_use, def_direction, def_use))
        unmatched = [shape for shape in def_shapes
                     if not any(layer == shape[0] and same(rect, shape[1]) for layer, rect in lef_shapes)]
        if unmatched or len(def_shapes) != len(lef_shapes):
            failures.append("pin %s has %d shapes in the LEF and %d in the DEF, %d unmatched" % (
                name, len(lef_shapes), len(def_shapes), len(unmatched)))

    # signal pins by edge and layer, on both sides
    tables = {}
    for label, pins in (("LEF", lef_pins), ("DEF", def_pins)):
        table = Counter()
        for name, (_, use, shapes) in pins.items():
            if use.upper() in ("POWER", "GROUND"):
                continue
            for layer, rect in shapes:
                edge = edge_of(rect, width, height, notch)
                if edge is None:
                    failures.append("%s pin %s shape %s touches no edge of the outline" % (label, name, rect))
                table[(edge, layer)] += 1
        tables[label] = table
    print("check_lef: signal pin shapes by edge and layer")
    print("  %-12s %-6s %6s %6s" % ("edge", "layer", "LEF", "DEF"))
    for key in sorted(set(tables["LEF"]) | set(tables["DEF"]), key=lambda key: (str(key[0]), key[1])):
        print("  %-12s %-6s %6d %6d" % (key[0], key[1], tables["LEF"][key], tables["DEF"][key]))
        if tables["LEF"][key] != tables["DEF"][key]:
            failures.append("%d LEF and %d DEF pin shapes on the %s edge, %s" % (
                tables["LEF"][key], tables["DEF"][key], key[0], key[1]))

    # supply pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in lef_pins:
            failures.append("no supply pin %s in the LEF" % net)
            continue
        _, lef_use, shapes = lef_pins[net]
        layers = Counter(layer for layer, _ in shapes)
        print("check_lef: %s %s, shapes %s" % (net, lef_use, ", ".join("%d on %s" % (count, layer)
                                                                   for layer, count in sorted(layers.items()))))
        if lef_use.upper() != use:
            failures.append("%s is USE %s, not %s" % (net, lef_use, use))
        if layers != Counter({arguments.supply_layer: arguments.supply_shapes}):
            failures.append("%s has shapes %s, expected %d on %s" % (
                net, dict(layers), arguments.supply_shapes, arguments.supply_layer))

    # obstructions: the notch free on every layer, the L covered on the layers named
    outline_area = width * height
    if notch:
        outline_area -= (notch[2] - notch[0]) * (notch[3] - notch[1])
        for layer, rects in obstructions.items():
            for rect in rects:
                if min(rect[2], notch[2]) - max(rect[0], notch[0]) > TOLERANCE and \
                        min(rect[3], notch[3]) - max(rect[1], notch[1]) > TOLERANCE:
                    failures.append("obstruction %s on %s enters the notch" % (rect, layer))
        for name, (_, _, shapes) in lef_pins.items():
            for layer, rect in shapes:
                if min(rect[2], notch[2]) - max(rect[0], notch[0]) > TOLERANCE and \
                        min(rect[3], notch[3]) - max(rect[1], notch[1]) > TOLERANCE:
                    failures.append("pin %s shape %s on %s lies in the notch" % (name, rect, layer))
    for layer in arguments.cover_layers:
        covered = union_area(obstructions.get(layer, []))
        if abs(covered - outline_area) > 0.01:
            failures.append("obstructions on %s cover %.2f um2 of the outline's %.2f um2" % (layer, covered, outline_area))
    print("check_lef: obstructions on %s" % " ".join(sorted(obstructions)))

    for failure in failures[:40]:
        print("FAIL %s" % failure)
    if len(failures) > 40:
        print("FAIL and %d more" % (len(failures) - 40))
    print("check_lef: %s, %d findings" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("check_lef: FAIL %s" % error)
        sys.exit(1)
