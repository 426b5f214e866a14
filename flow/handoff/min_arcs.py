#!/usr/bin/env python3
# Minimum-path copy of the unit's timing model
import argparse
import re
import sys

# the model's table at its own load must give the latest arrival to this many ps
AGREEMENT = 0.5
CLOCK_EDGE = {"rising_edge": "rise", "falling_edge": "fall"}


class ModelError(Exception):
    pass


def block_end(text, start):
    # index just past the brace group that opens at or after start
    depth = 0
    position = text.index("{", start)
    while True:
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1


def read_arrivals(path):
    # {(output, clock, clock edge, output edge): (latest, earliest, latest slew, earliest slew)}
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 8 or fields[2] not in ("rise", "fall") or fields[3] not in ("rise", "fall"):
                raise ModelError("%s:%d: unparsed line %r" % (path, number, line.strip()))
            try:
                values = tuple(float(field) for field in fields[4:])
            except ValueError:
                raise ModelError("%s:%d: a value is not a number" % (path, number))
            if values[1] > values[0] + 0.01:
                raise ModelError("%s:%d: the earliest arrival of %s is later than the latest" % (
                    path, number, fields[0]))
            arrivals[tuple(fields[:4])] = values
    if not arrivals:
        raise ModelError("%s holds no arrivals" % path)
    return arrivals


def interpolate(indices, values, load):
    # linear along the load axis, extended past either end as STA does
    if len(values) == 1:
        return values[0]
    for position in range(len(indices) - 1):
        if load <= indices[position + 1] or position == len(indices) - 2:
            low, high = indices[position], indices[position + 1]
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    raise ModelError("no table segment for a load of %g" % load)


def shift_tables(group, kind, amount):
    # add amount to every value of the group's cell_rise or cell_fall table
    pattern = re.compile(r'(%s\s*\([^)]*\)\s*\{[^}]*?values\(")([^"]*)("\))' % kind, re.S)
    match = pattern.search(group)
    if not match:
        raise ModelError("no %s table" % kind)
    values = ", ".join("%.5f" % (float(value) + amount) for value in match.group(2).split(","))
    return group[:match.start(2)] + values + group[match.end(2):]


def table(group, kind):
    match = re.search(r'%s\s*\([^)]*\)\s*\{(.*?)\}' % kind, group, re.S)
    if not match:
        raise ModelError("no %s table" % kind)
    body = match.group(1)
    index = re.search(r'index_1\("([^"]*)"\)', body)
    values = [float(value) for value in re.search(r'values\("([^"]*)"\)', body).group(1).split(",")]
    indices = [float(value) for value in index.group(1).split(",")] if index else [0.0]
    if len(indices) != len(values):
        raise ModelError("a %s table with %d indices and %d values" % (kind, len(indices), len(values)))
    return indices, values


def minimum_model(text, arrivals):
    library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    if not library:
        raise ModelError("no library line")
    pieces = []
    cursor = 0
    used = set()
    spreads = []
    slews = []
    for pin in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        name = pin.group(1)
        pin_end = block_end(text, pin.start())
        body = text[pin.start():pin_end]
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        load = re.search(r"\n\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;", body)
        if not load:
            raise ModelError("output %s has no capacitance" % name)
        load = float(load.group(1))
        shifted = body
        for group in re.finditer(r"\n\s*timing\(\)\s*\{", body):
            group_text = body[group.start():block_end(body, group.start())]
            timing_type = re.search(r"timing_type\s*:\s*(\w+)\s*;", group_text)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', group_text)
            if not timing_type or timing_type.group(1) not in CLOCK_EDGE or not related:
                raise ModelError("output %s has a %s arc, which the minimum-path model does not cover" % (
                    name, timing_type.group(1) if timing_type else "untyped"))
            new_group = group_text
            for edge in ("rise", "fall"):
                keys = [key for key in arrivals if key[0] == name and key[2] == CLOCK_EDGE[timing_type.group(1)]
                        and key[3] == edge]
                if len(keys) != 1:
                    raise ModelError("output %s has %d measured %s arrivals from a clock %s edge, not one" % (
                        name, len(keys), edge, CLOCK_EDGE[timing_type.group(1)]))
                latest, earliest, latest_slew, earliest_slew = arrivals[keys[0]]
                indices, values = table(group_text, "cell_" + edge)
                modelled = interpolate(indices, values, load)
                if abs(modelled - latest) > AGREEMENT:
                    raise ModelError("the model's %s delay of %s at its own load of %g fF is %.2f ps, "
                                     "the session measured %.2f ps" % (edge, name, load, modelled, latest))
                new_group = shift_tables(new_group, "cell_" + edge, earliest - latest)
                spreads.append((latest - earliest, name, edge))
                slews.append((abs(latest_slew - earliest_slew), name, edge))
                used.add(keys[0])
            shifted = shifted.replace(group_text, new_group, 1)
        pieces.append(text[cursor:pin.start()])
        pieces.append(shifted)
        cursor = pin_end
    pieces.append(text[cursor:])
    missing = sorted(set(arrivals) - used)
    if missing:
        raise ModelError("%d measured arrivals have no arc in the model, first %s" % (len(missing), " ".join(missing[0])))
    if not spreads:
        raise ModelError("no clocked output arc in the model")
    result = "".join(pieces)
    name = library.group(1)
    result = result[:library.start(1)] + name + "_min" + result[library.end(1):]
    return result, spreads, slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("arrivals")
    parser.add_argument("out")
    arguments = parser.parse_args()
    with open(arguments.model) as handle:
        text = handle.read()
    result, spreads, slews = minimum_model(text, read_arrivals(arguments.arrivals))
    with open(arguments.out, "w") as handle:
        handle.write(result)
    widest = max(spreads)
    print("min_arcs: %s: %d output arcs moved to their earliest arrival, widest spread %.1f ps at %s %s" % (
        arguments.out, len(spreads), widest[0], widest[1], widest[2]))

    # The copy keeps the latest path's transition tables.
    print("min_arcs: the earliest path's output slew differs by up to %.1f ps, at %s %s, and is not modelled" % max(slews))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ModelError) as error:
        print("min_arcs: FAIL %s" % error)
        sys.exit(1)
