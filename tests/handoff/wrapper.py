#!/usr/bin/env python3
# Test wrappers around the unit
import argparse
import re
import sys

# unit pins the placed wrapper drives or samples, at least one on every edge and channel
INPUTS = ["req_valid[0]", "req_data[0]", "req_data[2047]", "rel_ready[0]", "rel_ready[7]", "ack_valid[0]",
          "ack_data[0]", "ack_data[351]", "cfg_valid", "cfg_data[0]", "cfg_data[33]", "rst_n", "scan_in[0]",
          "scan_in[67]"]
OUTPUTS = ["req_ready[0]", "req_ready[15]", "tag_valid[0]", "tag_data[191]", "rel_valid[0]", "rel_data[1023]",
           "ack_ready[0]", "ack_ready[15]", "cfg_ready", "scan_out[0]", "scan_out[67]"]
FLOP = "DFFHQNx1_ASAP7_75t_R"
# stand-in for the block that goes in the notch
NOTCH_BLOCK = "fakeram7_64x256"


def read_ports(netlist, design):
    # {name: (direction, msb, lsb)} in declaration order, from the netlist's header
    ports = {}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(r"^\s*module\s+%s\b" % re.escape(design), line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports[name.lstrip("\\")] = (direction, None if msb is None else int(msb),
                                            None if lsb is None else int(lsb))
            elif re.match(r"^\s*(wire|\w+_ASAP7_75t_\w+|wou_slice|endmodule)\b", line):
                break
    if not ports:
        raise ValueError("no ports of %s in %s" % (design, netlist))
    return ports


def declaration(direction, msb, lsb, name):
    return "  %s %s%s;" % (direction, "" if msb is None else "[%d:%d] " % (msb, lsb), name)


def pass_through(ports, design, module):
    lines = ["module %s (%s);" % (module, ", ".join(ports))]
    lines += [declaration(direction, msb, lsb, name) for name, (direction, msb, lsb) in ports.items()]
    lines.append("  %s u_unit (" % design)
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in ports))
    lines.append("  );")
    lines.append("endmodule")
    return lines


def bit_exists(ports, bit, direction):
    match = re.match(r"^(\w+)(?:\[(\d+)\])?$", bit)
    name, index = match.group(1), match.group(2)
    if name not in ports or ports[name][0] != direction:
        return False
    _, msb, lsb = ports[name]
    if index is None:
        return msb is None
    return msb is not None and min(msb, lsb) <= int(index) <= max(msb, lsb)


def placed_wrapper(ports, design, module):
    for bit in INPUTS:
        if not bit_exists(ports, bit, "input"):
            raise ValueError("%s has no input %s" % (design, bit))
    for bit in OUTPUTS:
        if not bit_exists(ports, bit, "output"):
            raise ValueError("%s has no output %s" % (design, bit))
    names = ["clk", "scan_en"] + ["d_%d" % index for index in range(len(INPUTS))] + \
        ["q_%d" % index for index in range(len(OUTPUTS))]
    lines = ["module %s (%s);" % (module, ", ".join(names)), "  input clk;", "  input scan_en;"]
    lines += ["  input d_%d;" % index for index in range(len(INPUTS))]
    lines += ["  output q_%d;" % index for index in range(len(OUTPUTS))]
    lines += ["  wire to_unit_%d;" % index for index in range(len(INPUTS))]
    lines += ["  wire from_unit_%d;" % index for index in range(len(OUTPUTS))]
    lines.append("")

    # launch and capture flops
    for index in range(len(INPUTS)):
        lines.append("  %s launch_%d (.CLK(clk), .D(d_%d), .QN(to_unit_%d));" % (FLOP, index, index, index))
    for index in range(len(OUTPUTS)):
        lines.append("  %s capture_%d (.CLK(clk), .D(from_unit_%d), .QN(q_%d));" % (FLOP, index, index, index))
    lines.append("")

    # the unit, with the chosen bits wired and every other pin left open
    connections = {}
    for index, bit in enumerate(INPUTS):
        connections[bit] = "to_unit_%d" % index
    for index, bit in enumerate(OUTPUTS):
        connections[bit] = "from_unit_%d" % index
    pins = [".clk(clk)", ".scan_en(scan_en)"]
    open_wires = []
    for name, (direction, msb, lsb) in ports.items():
        if name in ("clk", "scan_en"):
            continue
        if msb is None:
            if name in connections:
                pins.append(".%s(%s)" % (name, connections[name]))
            continue
        bits = []
        wired = False
        for index in range(max(msb, lsb), min(msb, lsb) - 1, -1):
            net = connections.get("%s[%d]" % (name, index))
            wired = wired or net is not None
            bits.append(net)
        if not wired:
            continue

        # the other bits of the bus go to their own open wires
        for position, net in enumerate(bits):
            if not net:
                bits[position] = "open_%s_%d" % (name, max(msb, lsb) - position)
                open_wires.append("  wire %s;" % bits[position])
        pins.append(".%s({%s})" % (name, ", ".join(bits)))
    lines += open_wires
    lines.append("  %s u_notch_block (.clk(clk));" % NOTCH_BLOCK)
    lines.append("  %s u_unit (\n    %s\n  );" % (design, ",\n    ".join(pins)))
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["pass_through", "placed"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="wou_top")
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    ports = read_ports(arguments.netlist, arguments.design)
    maker = pass_through if arguments.kind == "pass_through" else placed_wrapper
    lines = maker(ports, arguments.design, arguments.module)
    with open(arguments.out, "w") as handle:
        handle.write("// Test wrapper of %s\n" % arguments.design)
        handle.write("\n".join(lines) + "\n")
    print("wrapper: %s written, %s of %s with %d ports" % (arguments.out, arguments.kind, arguments.design, len(ports)))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print("wrapper: FAIL %s" % error)
        sys.exit(1)
