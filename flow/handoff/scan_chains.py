#!/usr/bin/env python3
# Scan chain definition of one level
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "scan"))
import scan_chains  # noqa: E402


def lef_models(paths):
    # cell port directions and bus widths from the kit's LEF views
    models = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = scan_chains.Module(fields[1], False)
                    models[macro.name] = macro
                elif macro is not None and fields[0] == "PIN":
                    pin = fields[1]
                elif macro is not None and pin and fields[0] == "DIRECTION":
                    direction = fields[1].lower()
                    match = re.match(r"^(\w+)\[(\d+)\]$", pin)
                    name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
                    if index is None:
                        macro.widths[name] = (None, None)
                    else:
                        msb, lsb = macro.widths.get(name, (index, index))
                        macro.widths[name] = (max(msb, index), min(lsb, index))
                    macro.ports[name] = direction
                    if name not in macro.order:
                        macro.order.append(name)
                elif macro is not None and fields[0] == "END" and len(fields) > 1 and fields[1] == macro.name:
                    macro = None
                    pin = None
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    arguments = parser.parse_args()

    # read the netlists over the cell models
    print("scan_chains: reading %s" % " ".join(arguments.netlists))
    library = lef_models(arguments.lefs)
    for path in arguments.netlists:
        _, modules = scan_chains.parse_file(path, True)
        library.update(modules)
    top = library.get(arguments.level)
    if top is None or not top.body:
        raise scan_chains.NetlistError("no module %s in %s" % (arguments.level, " ".join(arguments.netlists)))
    connectivity = {name: scan_chains.Connectivity(module, library)
                    for name, module in library.items() if module.body}

    # trace every chain from its scan_out bit back to its scan_in bit
    msb, lsb = top.widths["scan_out"]
    chains = []
    owner = {}
    for index in range(min(msb, lsb), max(msb, lsb) + 1):
        out_bit = "scan_out[%d]" % index
        try:
            start, flops, inverters, _ = scan_chains.trace(library, connectivity, top.name, out_bit)
        except scan_chains.NetlistError as error:
            raise scan_chains.NetlistError("chain %d: %s" % (index, error))
        for name in flops:
            if name in owner:
                raise scan_chains.NetlistError("chain %d meets chain %d at %s" % (index, owner[name], name))
            owner[name] = index
        flops = [name.replace("\\", "") for name in reversed(flops)]
        chains.append((index, start, out_bit, flops, inverters))

    # every scan flop on exactly one chain
    all_flops = scan_chains.count_flops(library, top)
    missing = [name for name in all_flops if name not in owner]
    if missing:
        raise scan_chains.NetlistError("%d scan flops on no chain, first %s" % (len(missing), missing[0]))
    expected = scan_chains.expected_chains(library, top)
    if len(chains) != expected:
        raise scan_chains.NetlistError("%d chains traced, %d expected" % (len(chains), expected))

    # write the table, then each chain's registers from scan_in to scan_out
    modules = sorted(name for name, module in library.items() if module.body)
    lines = [
        "# Scan chains of %s, traced in the final netlist%s of %s" % (
            top.name, "s" if len(modules) > 1 else "", " and ".join(modules)),
        "# Registers are listed from scan_in (position 0) to scan_out, by instance",
        "# path with the divider /. Every scan flop is an SDFH cell, whose only output",
        "# is QN, so a chain with an odd number of flops and inverters inverts the",
        "# pattern shifted through it.",
        "",
        "chains %d" % len(chains),
        "flops %d" % len(all_flops),
        "",
        "%-6s %-13s %-14s %7s %10s %8s" % ("chain", "scan_in", "scan_out", "length", "inverters", "inverts"),
    ]
    for index, start, out_bit, flops, inverters in chains:
        inverts = "yes" if (len(flops) + inverters) % 2 else "no"
        lines.append("%-6d %-13s %-14s %7d %10d %8s" % (index, start, out_bit, len(flops), inverters, inverts))
        if start != "scan_in[%d]" % index:
            raise scan_chains.NetlistError("chain %d starts at %s" % (index, start))
    for index, start, out_bit, flops, _ in chains:
        lines.append("")
        lines.append("chain %d %s %s" % (index, start, out_bit))
        lines.extend("%d %s" % (position, name) for position, name in enumerate(flops))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    inverting = sum((len(flops) + inverters) % 2 for _, _, _, flops, inverters in chains)
    lengths = sorted(len(flops) for _, _, _, flops, _ in chains)
    print("scan_chains: %s has %d chains of %d to %d flops, %d scan flops, %d chains invert" % (
        top.name, len(chains), lengths[0], lengths[-1], len(all_flops), inverting))
    print("scan_chains: %s written" % arguments.out)


if __name__ == "__main__":
    try:
        main()
    except (scan_chains.NetlistError, OSError, KeyError, ValueError) as error:
        print("scan_chains: FAIL %s" % error)
        sys.exit(1)
