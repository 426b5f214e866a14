#!/usr/bin/env python3
# Unit abstract with the notch left free
import argparse
import re
import sys


def fail(message):
    print("abstract: FAIL %s" % message)
    sys.exit(1)


def clip(rect, box):
    x0, y0, x1, y1 = max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])
    if x0 < x1 and y0 < y1:
        return (x0, y0, x1, y1)
    return None


def inside_notch(rect, notch):
    return clip(rect, notch) is not None


def number(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("out")
    parser.add_argument("--notch", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--drop-layers", nargs="*", default=[])
    arguments = parser.parse_args()
    notch = tuple(arguments.notch)

    with open(arguments.raw) as handle:
        lines = handle.read().split("\n")

    # find the outline
    size = None
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
    if size is None:
        fail("no SIZE in %s" % arguments.raw)
    width, height = size
    if not (0 < notch[0] < notch[2] == width and 0 < notch[1] < notch[3] == height):
        fail("notch %s is not at the northeast corner of %g x %g" % (notch, width, height))
    south = (0.0, 0.0, width, notch[1])
    west = (0.0, notch[1], notch[0], height)

    # cut every obstruction to the L and check that no pin shape enters the notch
    output = []
    section = None
    pin = None
    layer = None
    obstructions = 0
    dropped = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            section = "obs"
        elif section == "obs" and stripped == "END":
            section = None
        elif section == "obs" and stripped.startswith("LAYER "):
            layer = stripped.split()[1]
        elif stripped.startswith("PIN "):
            pin = stripped.split()[1]
        elif pin and stripped == "END %s" % pin:
            pin = None

        if stripped.startswith("POLYGON"):
            fail("polygon shapes are not handled: %s" % stripped)
        match = re.match(r"(\s*)RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if section == "obs" and layer in arguments.drop_layers:
            dropped += stripped.startswith("RECT")
            continue
        if match and section == "obs":
            rect = tuple(float(value) for value in match.group(2, 3, 4, 5))
            for part in (south, west):
                piece = clip(rect, part)
                if piece:
                    output.append("%sRECT  %s ;" % (match.group(1), " ".join(number(value) for value in piece)))
                    obstructions += 1
            continue
        if match and pin and inside_notch(tuple(float(value) for value in match.group(2, 3, 4, 5)), notch):
            fail("pin %s has a shape inside the notch: %s" % (pin, stripped))
        output.append(line)

    # state the L ahead of the macro
    note = [
        "# The block is an L. SIZE is its bounding rectangle, and the notch at",
        "# x = %s to %s um, y = %s to %s um is not part of the block."
        % tuple(number(value) for value in (notch[0], notch[2], notch[1], notch[3])),
        "# The notch carries no obstruction and no pin on any layer, so another",
        "# block can be placed and routed there. The OBS shapes cover the L only.",
        "# The technology LEF defines no OVERLAP layer, so the L is given by the",
        "# obstructions alone.",
    ]
    for index, line in enumerate(output):
        if line.startswith("MACRO "):
            output[index:index] = note
            break
    else:
        fail("no MACRO in %s" % arguments.raw)
    if not obstructions:
        fail("no obstruction in %s" % arguments.raw)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print("abstract: %s written, %g x %g um, notch %s x %s um free, %d obstruction shapes, %d dropped on %s" % (
        arguments.out, width, height, number(notch[2] - notch[0]), number(notch[3] - notch[1]), obstructions,
        dropped, " ".join(arguments.drop_layers) or "no layer"))


if __name__ == "__main__":
    main()
