#!/usr/bin/env python3
# Timing model against the flat unit
import argparse
import re
import sys

# ports shown one by one, at least one on every interface and edge
CHOSEN = ["req_valid[0]", "req_data[0]", "req_data[1919]", "req_ready[15]", "tag_valid[0]", "tag_data[191]",
          "rel_ready[0]", "rel_ready[7]", "rel_valid[7]", "rel_data[1023]", "ack_valid[0]", "ack_data[351]",
          "ack_ready[15]", "cfg_valid", "cfg_data[33]", "cfg_ready", "rst_n", "scan_in[67]", "scan_out[0]",
          "scan_out[63]"]


def read_figures(path):
    # {(derated, port): (direction, setup, hold)}
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            derated, port, direction, setup, hold = line.split()
            figures[(int(derated), port)] = (direction, float(setup), float(hold))
    if not figures:
        raise ValueError("%s holds no figures" % path)
    return figures


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    if base == "req_data":
        bit = int(re.search(r"\[(\d+)\]", port).group(1)) % 128
        return "req_data (data bits)" if bit < 122 else "req_data (flag, stream)"
    return base


def text(value):
    return "-" if value is None else ("%.1f" % value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=3, required=True, metavar=("CORNER", "FLAT", "MODEL"))
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failures = []
    misses = []
    lines = []
    for corner, flat_path, model_path in arguments.corner:
        flat = read_figures(flat_path)
        model = read_figures(model_path)
        for key in sorted(set(flat) - set(model)):
            failures.append("%s: port %s is in the flat unit and not in the model" % (corner, key[1]))

        # difference of each slack, model less flat
        # The model's input checks hold the derates' share, so an input
        # without derates is judged against the flat unit with them.
        groups = {}
        chosen = []
        for (derated, port), (direction, flat_setup, flat_hold) in sorted(flat.items()):
            if (derated, port) not in model:
                continue
            if direction == "input" and not derated:
                if (1, port) not in flat:
                    failures.append("%s: input %s has no figure with derates in the flat unit" % (corner, port))
                    continue
                _, flat_setup, flat_hold = flat[(1, port)]
            _, model_setup, model_hold = model[(derated, port)]
            differences = []
            for check, flat_value, model_value in (("setup", flat_setup, model_setup), ("hold", flat_hold, model_hold)):
                flat_timed = abs(flat_value) < 1e20
                model_timed = abs(model_value) < 1e20
                if flat_timed != model_timed:
                    failures.append("%s: %s %s is timed in %s only" % (
                        corner, port, check, "the flat unit" if flat_timed else "the model"))
                    differences.append(None)
                    continue
                difference = model_value - flat_value if flat_timed else None
                differences.append(difference)
                if difference is not None and abs(difference) > arguments.tolerance:
                    misses.append((corner, group_of(port), check, derated, port, difference))
            entry = groups.setdefault((derated, group_of(port), direction), [0, [], []])
            entry[0] += 1
            for index, difference in enumerate(differences):
                if difference is not None:
                    entry[1 + index].append(difference)
            if port in CHOSEN:
                chosen.append((derated, port, direction, flat_setup, model_setup, flat_hold, model_hold))

        # tables for this corner
        for derated in (0, 1):
            label = "with the 5% derates" if derated else "without derates"
            lines.append("%s, %s: model less flat slack by interface, ps%s" % (
                corner.upper(), label, "" if derated else " (inputs against the flat unit with derates)"))
            lines.append("%-26s %-4s %5s %11s %11s %11s %11s" % (
                "ports", "dir", "count", "setup min", "setup max", "hold min", "hold max"))
            for (group_derated, group, direction), (count, setups, holds) in sorted(groups.items()):
                if group_derated != derated:
                    continue
                lines.append("%-26s %-4s %5d %11s %11s %11s %11s" % (
                    group, direction[:3].replace("inp", "in"), count,
                    text(min(setups) if setups else None), text(max(setups) if setups else None),
                    text(min(holds) if holds else None), text(max(holds) if holds else None)))
            lines.append("")
            lines.append("%s, %s: chosen ports, slack in ps%s" % (
                corner.upper(), label, "" if derated else " (inputs against the flat unit with derates)"))
            lines.append("%-16s %-4s %9s %9s %8s %9s %9s %8s" % (
                "port", "dir", "setup flat", "model", "diff", "hold flat", "model", "diff"))
            for row_derated, port, direction, flat_setup, model_setup, flat_hold, model_hold in chosen:
                if row_derated != derated:
                    continue
                lines.append("%-16s %-4s %9.1f %9.1f %+8.1f %9.1f %9.1f %+8.1f" % (
                    port, direction[:3].replace("inp", "in"), flat_setup, model_setup, model_setup - flat_setup,
                    flat_hold, model_hold, model_hold - flat_hold))
            lines.append("")

    # one line for each interface, check and derate with ports beyond the tolerance
    summary = {}
    for corner, group, check, derated, port, difference in misses:
        entry = summary.setdefault((corner, group, check, derated), [0, port, difference])
        entry[0] += 1
        if abs(difference) > abs(entry[2]):
            entry[1:] = [port, difference]
    for (corner, group, check, derated), (count, port, difference) in sorted(summary.items()):
        failures.append("%s: %s %s %s derates, %d ports beyond %.0f ps, worst %+.1f ps at %s" % (
            corner, group, check, "with" if derated else "without", count, arguments.tolerance, difference, port))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    with open(arguments.out + ".misses", "w") as handle:
        for corner, group, check, derated, port, difference in misses:
            handle.write("%s %s %s %s %.1f\n" % (corner, port, check, "derated" if derated else "nominal", difference))
    print("\n".join(lines))
    for failure in failures:
        print("FAIL %s" % failure)
    derated_misses = sum(1 for miss in misses if miss[3])
    print("compare: %s, %d port checks beyond %.0f ps without derates and %d with them, table %s" % (
        "FAIL" if failures else "PASS", len(misses) - derated_misses, arguments.tolerance, derated_misses,
        arguments.out))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("compare: FAIL %s" % error)
        sys.exit(1)
