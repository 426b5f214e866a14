#!/usr/bin/env python3
# Port budget table from resolved constraints
import argparse
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{(\S+)\}\]\s+-(min|max)\s+-add_delay"
                   r"(?:\s+-reference_pin \[get_pins \{(\S+)\}\])?\s+\[get_ports \{(\S+)\}\]\s*$")


def read_delays(path):
    # {port: (direction, {side: value})}, the clock and its reference pins
    delays = {}
    clocks = set()
    references = set()
    with open(path) as handle:
        for line in handle:
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.match(line.strip())
            if not match:
                raise ValueError("%s: unread delay: %s" % (path, line.strip()))
            direction, value, clock, side, reference, port = match.groups()
            clocks.add(clock)
            if reference:
                references.add(reference)
            entry = delays.setdefault(port, [direction, {}])
            entry[1][side] = float(value)
    if not delays:
        raise ValueError("%s holds no port delay" % path)
    return delays, clocks, references


def split_port(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    func, func_clocks, func_references = read_delays(arguments.func)
    shift, shift_clocks, shift_references = read_delays(arguments.shift)
    missing = sorted(set(func) ^ set(shift))
    if missing:
        raise ValueError("ports timed in one mode only: %s" % " ".join(missing[:5]))

    # one row for each run of bits with the same budgets
    rows = []
    for port in sorted(func, key=lambda name: (split_port(name)[0], split_port(name)[1] or 0)):
        direction = func[port][0]
        values = tuple(mode[port][1].get(side) for mode in (func, shift) for side in ("max", "min"))
        base, index = split_port(port)
        last = rows[-1] if rows else None
        if (last and index is not None and last[0] == base and last[2] == index - 1
                and last[3] == direction and last[4] == values):
            last[2] = index
        else:
            rows.append([base, index, index, direction, values])

    def text(value):
        return "-" if value is None else ("%g" % value)

    lines = [
        "# Port budgets of %s, read from its resolved functional and shift constraints" % arguments.design,
        "# Delays are in ps outside the block, counted from the clock's arrival at the reference",
        "# register clock pin below, as set_input_delay and set_output_delay give them.",
        "",
        "func clock %s, reference %s" % (" ".join(sorted(func_clocks)), " ".join(sorted(func_references)) or "none"),
        "shift clock %s, reference %s" % (" ".join(sorted(shift_clocks)), " ".join(sorted(shift_references)) or "none"),
        "",
        "%-20s %-4s %5s %9s %9s %10s %10s" % ("port", "dir", "bits", "func max", "func min", "shift max", "shift min"),
    ]
    for base, first, last, direction, values in rows:
        name = base if first is None else ("%s[%d]" % (base, first) if first == last else "%s[%d:%d]" % (base, last, first))
        bits = 1 if first is None else last - first + 1
        lines.append("%-20s %-4s %5d %9s %9s %10s %10s" % (
            name, direction[:3].replace("inp", "in"), bits, *(text(value) for value in values)))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("budgets: %s written, %d ports in %d rows" % (arguments.out, len(func), len(rows)))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print("budgets: FAIL %s" % error)
        sys.exit(1)
