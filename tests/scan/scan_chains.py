#!/usr/bin/env python3
# Scan chain tracer for the flush
import argparse
import random
import re
import sys

# chains stitched in each level's own logic
OWN_CHAINS = {"wou_slice": 8, "wou_top": 4}

FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<other>.)
""", re.S | re.X)

PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name, body):
        self.name = name
        self.body = body
        self.ports = {}
        self.order = []
        self.widths = {}
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind = "name"
            if PLAIN.match(value[1:]):
                value = value[1:]
        tokens.append((kind, value, match.start(), match.end()))
    return tokens


def parse_range(tokens, position):
    # [msb:lsb] -> (msb, lsb, next position)
    if tokens[position][1] != "[":
        return None, None, position
    msb = int(tokens[position + 1][1])
    if tokens[position + 2][1] == ":":
        lsb = int(tokens[position + 3][1])
        return msb, lsb, position + 5
    return msb, msb, position + 3


def bits_of(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def declare(module, direction, names, msb, lsb):
    for name in names:
        module.widths[name] = (msb, lsb)
        if direction in ("input", "output", "inout"):
            if name not in module.order:
                module.order.append(name)
            module.ports[name] = direction


def parse_file(path, body):
    with open(path) as handle:
        text = handle.read()
    tokens = tokenize(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position][1] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1][1], body)
        position += 2
        position = parse_header(tokens, position, module)
        position = parse_body(tokens, position, module)
        modules[module.name] = module
    return text, modules


def parse_header(tokens, position, module):
    if tokens[position][1] == ";":
        return position + 1
    depth = 0
    direction = None
    msb = lsb = None
    while True:
        value = tokens[position][1]
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
            if depth == 0:
                break
        elif value in ("input", "output", "inout"):
            direction = value
            msb = lsb = None
        elif value in ("reg", "wire", "logic", "signed"):
            pass
        elif value == "[":
            msb, lsb, position = parse_range(tokens, position)
            continue
        elif tokens[position][0] == "name" and direction:
            declare(module, direction, [value], msb, lsb)
        elif tokens[position][0] == "name":
            module.order.append(value)
        position += 1
    # skip to the semicolon
    while tokens[position][1] != ";":
        position += 1
    return position + 1


def parse_body(tokens, position, module):
    while tokens[position][1] != "endmodule":
        start = position
        while tokens[position][1] not in (";", "endmodule"):
            position += 1
        if tokens[position][1] == "endmodule":
            break
        statement = tokens[start:position]
        position += 1
        if not statement:
            continue
        keyword = statement[0][1]
        if keyword in ("input", "output", "inout", "wire", "reg", "logic"):
            parse_declaration(statement, module)
        elif not module.body:
            continue
        elif keyword == "assign":
            parse_assign(statement, module)
        elif (len(statement) > 2 and statement[0][0] == "name" and statement[1][0] == "name"
              and statement[2][1] == "("):
            parse_instance(statement, module)
    return position + 1


def parse_declaration(statement, module):
    direction = statement[0][1]
    position = 1
    while position < len(statement) and statement[position][1] in ("wire", "reg", "logic", "signed"):
        position += 1
    msb, lsb, position = parse_range(statement, position) if position < len(statement) else (None, None, position)
    names = []
    while position < len(statement):
        token = statement[position]
        if token[1] == "[" or token[1] == "=":
            break
        if token[0] == "name":
            names.append(token[1])
        position += 1
    declare(module, direction, names, msb, lsb)


def parse_expression(tokens, position, module):
    # returns (bits, next position)
    kind, value = tokens[position][0], tokens[position][1]
    if value == "{":
        bits = []
        position += 1
        while tokens[position][1] != "}":
            if tokens[position][1] == ",":
                position += 1
                continue
            more, position = parse_expression(tokens, position, module)
            bits.extend(more)
        return bits, position + 1
    if kind == "number":
        if "'" not in value:
            raise NetlistError("%s: bare number %s in a connection" % (module.name, value))
        size, digits = value.split("'")
        base = digits[0].lower()
        digits = digits[1:].replace("_", "")
        if base == "b":
            text = digits
        elif base == "h":
            text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
        else:
            text = format(int(digits), "b")
        width = int(size) if size else len(text)
        text = text.rjust(width, "0")[-width:]
        return ["'" + bit.lower() for bit in text], position + 1
    if kind == "name":
        if position + 1 < len(tokens) and tokens[position + 1][1] == "[":
            msb, lsb, after = parse_range(tokens, position + 1)
            return bits_of(value, msb, lsb), after
        msb, lsb = module.widths.get(value, (None, None))
        return bits_of(value, msb, lsb), position + 1
    raise NetlistError("%s: cannot read connection near '%s'" % (module.name, value))


def parse_assign(statement, module):
    equals = [token[1] for token in statement].index("=")
    left, _ = parse_expression(statement, 1, module)
    right, _ = parse_expression(statement, equals + 1, module)
    if len(left) != len(right):
        raise NetlistError("%s: assign of %d bits to %d" % (module.name, len(right), len(left)))
    module.assigns.extend(zip(left, right))


def parse_instance(statement, module):
    instance = Instance(statement[0][1], statement[1][1])
    position = 3
    while position < len(statement):
        if statement[position][1] == ".":
            pin = statement[position + 1][1]
            start = position + 3
            if statement[start][1] == ")":
                position = start + 1
                continue
            bits, after = parse_expression(statement, start, module)
            instance.pins[pin] = bits
            instance.spans[pin] = (statement[start][2], statement[after - 1][3])
            position = after + 1
        elif statement[position][1] in (",", ")"):
            position += 1
        else:
            raise NetlistError("%s: %s %s has a connection by position" % (module.name, instance.cell, instance.name))
    module.instances[instance.name] = instance


def load(models, netlists):
    library = {}
    texts = {}
    for path in models:
        _, modules = parse_file(path, False)
        library.update(modules)
    for path in netlists:
        texts[path], modules = parse_file(path, True)
        library.update(modules)
    return library, texts


class Connectivity:
    def __init__(self, module, library):
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = {}
        for name, direction in module.ports.items():
            if direction == "input":
                msb, lsb = module.widths[name]
                for bit in bits_of(name, msb, lsb):
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit))
        for instance in module.instances.values():
            cell = library.get(instance.cell)
            if cell is None:
                raise NetlistError("%s: no model for %s (%s)" % (module.name, instance.cell, instance.name))
            for pin, bits in instance.pins.items():
                if cell.ports.get(pin) != "output":
                    continue
                msb, lsb = cell.widths[pin]
                for pin_bit, net in zip(bits_of(pin, msb, lsb), bits):
                    self.drivers.setdefault(self.find(net), []).append((instance, pin_bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def union(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.parent[one] = other


def pin_net(instance, library, pin_bit):
    # net bit on a pin bit of an instance
    pin = pin_bit.split("[")[0]
    cell = library[instance.cell]
    msb, lsb = cell.widths[pin]
    bits = instance.pins.get(pin)
    if bits is None:
        return None
    return dict(zip(bits_of(pin, msb, lsb), bits)).get(pin_bit)


# follow one chain back from its scan_out bit
def trace(library, connectivity, level, out_bit):
    stack = []
    module = library[level]
    net = out_bit
    flops = []
    inverters = 0
    passed = []
    seen = set()
    while True:
        if net is None:
            raise NetlistError("reaches an open pin")
        links = connectivity[module.name]
        root = links.find(net)
        if root.startswith("'"):
            raise NetlistError("reaches a constant")
        key = (tuple(item[1] for item in stack), root)
        if key in seen:
            raise NetlistError("runs in a loop at %s" % root)
        seen.add(key)
        drivers = links.drivers.get(root, [])
        prefix = "".join(item[1] + "/" for item in stack)
        if len(drivers) != 1:
            raise NetlistError("%s%s has %d drivers" % (prefix, root, len(drivers)))
        driver, pin_bit = drivers[0]
        if driver == "port":
            if not stack:
                return pin_bit, flops, inverters, passed
            parent, instance_name = stack.pop()
            module = parent
            net = pin_net(module.instances[instance_name], library, pin_bit)
            continue
        cell = library[driver.cell]
        if cell.body:
            stack.append((module, driver.name))
            passed.append("".join(item[1] + "/" for item in stack)[:-1])
            module = cell
            net = pin_bit
        elif FLOP.match(driver.cell) and pin_bit == "QN":
            flops.append(prefix + driver.name)
            net = pin_net(driver, library, "SI")
        elif BUFFER.match(driver.cell):
            net = pin_net(driver, library, "A")
        elif INVERTER.match(driver.cell):
            inverters += 1
            net = pin_net(driver, library, "A")
        else:
            raise NetlistError("passes through %s %s%s/%s" % (driver.cell, prefix, driver.name, pin_bit))


def count_flops(library, module, prefix=""):
    names = []
    for instance in module.instances.values():
        cell = library[instance.cell]
        if cell.body:
            names.extend(count_flops(library, cell, prefix + instance.name + "/"))
        elif FLOP.match(instance.cell):
            names.append(prefix + instance.name)
    return names


def expected_chains(library, module):
    total = OWN_CHAINS[module.name]
    for instance in module.instances.values():
        cell = library[instance.cell]
        if cell.body:
            total += expected_chains(library, cell)
    return total


def random_fill(name, width):
    # drive a functional input with fresh random bits
    lines = []
    for low in range(0, width, 32):
        size = min(32, width - low)
        target = name if width == 1 else "%s[%d +: %d]" % (name, low, size)
        lines.append("    %s = %d'($urandom);" % (target, size))
    return lines


def write_harness(path, module):
    inputs = []
    lines = []
    for name in module.order:
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            continue
        msb, lsb = module.widths[name]
        width = 1 if msb is None else abs(msb - lsb) + 1
        lines.append("  logic %s%s;" % ("" if width == 1 else "[%d:0] " % (width - 1), name))
        if module.ports[name] == "input":
            inputs.append((name, width))
    msb, lsb = module.widths["scan_out"]
    lines.insert(0, "  localparam int CHAINS = %d;" % (abs(msb - lsb) + 1))
    lines.insert(1, "  logic [CHAINS-1:0] scan_in;")
    lines.insert(2, "  logic [CHAINS-1:0] scan_out;")
    lines.append("")
    lines.append("  %s dut (" % module.name)
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in module.order))
    lines.append("  );")
    lines.append("")
    lines.append("  task automatic shake_inputs();")
    for name, width in inputs:
        lines.extend(random_fill(name, width))
    lines.append("  endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def command_trace(arguments):
    library, _ = load(arguments.models, arguments.netlists)
    if arguments.level not in library or not library[arguments.level].body:
        raise NetlistError("no module %s in %s" % (arguments.level, " ".join(arguments.netlists)))
    top = library[arguments.level]
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in top.ports:
            raise NetlistError("%s has no port %s" % (top.name, port))
    connectivity = {name: Connectivity(module, library) for name, module in library.items() if module.body}

    # trace every scan_out bit back to its scan_in
    msb, lsb = top.widths["scan_out"]
    rows = []
    owner = {}
    for index in range(min(msb, lsb), max(msb, lsb) + 1):
        out_bit = "scan_out[%d]" % index
        try:
            start, flops, inverters, passed = trace(library, connectivity, top.name, out_bit)
        except NetlistError as error:
            rows.append((index, -1, 0, 0, "untraced", str(error), []))
            continue
        invert = (len(flops) + inverters) % 2
        note = "via " + ",".join(passed) if passed else "own logic"
        status = "traced"
        if start != "scan_in[%d]" % index:
            status = "crossed"
            note = "starts at %s" % start
        for name in flops:
            if name in owner:
                status = "joined"
                note = "meets chain %d at %s" % (owner[name], name)
                break
            owner[name] = index
        rows.append((index, len(flops), invert, inverters, status, note, flops))

    # every scan flop must sit on exactly one chain
    all_flops = count_flops(library, top)
    missing = [name for name in all_flops if name not in owner]
    expected = expected_chains(library, top)

    with open(arguments.out + "/chains.tsv", "w") as handle:
        for index, length, invert, inverters, status, note, _ in rows:
            handle.write("%d\t%d\t%d\t%d\t%s\t%s\n" % (index, length, invert, inverters, status, note))
    with open(arguments.out + "/expect.txt", "w") as handle:
        for index, length, invert, _, _, _, _ in rows:
            handle.write("%d %d %d\n" % (index, length, invert))
    with open(arguments.out + "/chain_flops.tsv", "w") as handle:
        for index, _, _, _, _, _, flops in rows:
            for position, name in enumerate(flops):
                handle.write("%d\t%d\t%s\n" % (index, len(flops) - 1 - position, name))
    with open(arguments.out + "/coverage.txt", "w") as handle:
        handle.write("flops %d\non_chains %d\nmissing %d\nexpected_chains %d\nfound_chains %d\n" % (
            len(all_flops), len(owner), len(missing), expected, sum(row[4] == "traced" for row in rows)))
        for name in missing[:5]:
            handle.write("example %s\n" % name)
    write_harness(arguments.out + "/scan_flush_dut.svh", top)
    print("scan_chains: %s has %d scan flops, %d on %d chains, %d chains traced, %d expected" % (
        top.name, len(all_flops), len(owner), len(rows), sum(row[4] == "traced" for row in rows), expected))


def command_report(arguments):
    coverage = {}
    examples = []
    with open(arguments.coverage) as handle:
        for line in handle:
            key, value = line.split(None, 1)
            if key == "example":
                examples.append(value.strip())
            else:
                coverage[key] = int(value)
    results = {}
    finished = False
    with open(arguments.sim) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["CHAIN"]:
                results[int(fields[1])] = (int(fields[3]), int(fields[5]), int(fields[7]))
            elif fields[:1] == ["FLUSH"]:
                finished = True
    failures = 0
    with open(arguments.chains) as handle:
        for line in handle:
            index, length, invert, _, status, note = line.rstrip("\n").split("\t")
            index, length = int(index), int(length)
            verdict = "PASS"
            detail = note
            compared, mismatches, first = results.get(index, (0, 0, -1))
            if status != "traced":
                verdict = "FAIL"
            if length >= 0 and not finished:
                verdict = "FAIL"
                detail += ", no simulation result"
            elif length >= 0 and compared == 0:
                verdict = "FAIL"
                detail += ", nothing compared"
            elif mismatches:
                verdict = "FAIL"
                detail += ", %d of %d bits wrong from cycle %d" % (mismatches, compared, first)
            elif length >= 0:
                detail += ", %d bits compared" % compared
            polarity = "-" if length < 0 else ("inverted" if int(invert) else "true")
            length_text = "-" if length < 0 else str(length)
            print("scan_flush: chain %-3d %6s flops  %-8s  %s  %s" % (index, length_text, polarity, verdict, detail))
            if verdict == "FAIL":
                failures += 1
    if coverage["missing"]:
        failures += 1
        print("scan_flush: FAIL %d of %d scan flops on no chain (e.g. %s)" % (
            coverage["missing"], coverage["flops"], ", ".join(examples[:3])))
    if coverage["found_chains"] < coverage["expected_chains"]:
        failures += 1
        print("scan_flush: FAIL %d chains traced, %d expected" % (coverage["found_chains"], coverage["expected_chains"]))
    print("scan_flush: %d chains traced, %d scan flops, %d failures" % (
        coverage["found_chains"], coverage["flops"], failures))
    return 1 if failures else 0


def command_mutate(arguments):
    library, texts = load(arguments.models, [arguments.netlist])
    module = library[arguments.level]
    chains = {}
    with open(arguments.flops) as handle:
        for line in handle:
            index, position, name = line.rstrip("\n").split("\t")
            if "/" not in name:
                chains.setdefault(int(index), {})[int(position)] = name
    own = sorted(index for index, members in chains.items() if len(members) > 8)
    if len(own) < 2:
        raise NetlistError("fewer than two chains of this level's own flops to break")
    generator = random.Random(arguments.seed)
    first, second = generator.sample(own, 2)

    def instance(index, position):
        return module.instances[chains[index][position]]

    text = texts[arguments.netlist]
    edits = []
    if arguments.fault == "si_moved":
        # feed a mid-chain SI from the other chain
        position = len(chains[first]) // 2
        victim = instance(first, position)
        donor = instance(second, position)
        start, end = donor.spans["QN"]
        edits.append((victim.spans["SI"], text[start:end]))
        description = "SI of %s (chain %d) moved to the QN net of %s (chain %d)" % (
            victim.name, first, donor.name, second)
    elif arguments.fault == "flops_swapped":
        # swap the SI nets of two flops three apart, cutting three flops out of the chain
        position = len(chains[first]) // 2
        one = instance(first, position)
        other = instance(first, position + 3)
        one_span, other_span = one.spans["SI"], other.spans["SI"]
        edits.append((one_span, text[other_span[0]:other_span[1]]))
        edits.append((other_span, text[one_span[0]:one_span[1]]))
        description = "SI of %s and %s (chain %d, positions %d and %d) swapped" % (
            one.name, other.name, first, position, position + 3)
    elif arguments.fault == "se_low":
        position = len(chains[first]) // 2
        victim = instance(first, position)
        edits.append((victim.spans["SE"], "1'b0"))
        description = "SE of %s (chain %d) tied low" % (victim.name, first)
    else:
        raise NetlistError("unknown fault %s" % arguments.fault)
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print("scan_chains: %s: %s" % (arguments.fault, description))
    with open(arguments.out + ".chain", "w") as handle:
        handle.write("%d\n" % first)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--level", required=True)
    trace_parser.add_argument("--out", required=True)
    trace_parser.add_argument("--models", nargs="+", required=True)
    trace_parser.add_argument("--netlists", nargs="+", required=True)
    report_parser = commands.add_parser("report")
    report_parser.add_argument("--chains", required=True)
    report_parser.add_argument("--coverage", required=True)
    report_parser.add_argument("--sim", required=True)
    mutate_parser = commands.add_parser("mutate")
    mutate_parser.add_argument("--level", required=True)
    mutate_parser.add_argument("--fault", required=True)
    mutate_parser.add_argument("--flops", required=True)
    mutate_parser.add_argument("--netlist", required=True)
    mutate_parser.add_argument("--out", required=True)
    mutate_parser.add_argument("--seed", type=int, default=1)
    mutate_parser.add_argument("--models", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            command_trace(arguments)
        elif arguments.command == "report":
            return command_report(arguments)
        else:
            command_mutate(arguments)
    except (NetlistError, OSError, KeyError, ValueError, IndexError) as error:
        print("scan_chains: error: %s" % error)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
