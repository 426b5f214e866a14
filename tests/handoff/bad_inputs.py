#!/usr/bin/env python3
# Broken copies of the hand-off views
import argparse
import re
import sys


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


def liberty_pin(text, pin):
    match = re.search(r'\n\s*pin\("%s"\)\s*\{' % re.escape(pin), text)
    if not match:
        raise ValueError("no pin %s in the Liberty file" % pin)
    return match.start(), block_end(text, match.start())


def lib_drop_arcs(text, pin):
    # remove every timing group of the pin
    start, end = liberty_pin(text, pin)
    body = text[start:end]
    removed = 0
    while True:
        match = re.search(r"\n\s*timing\(\)\s*\{", body)
        if not match:
            break
        body = body[:match.start()] + body[block_end(body, match.start()):]
        removed += 1
    if not removed:
        raise ValueError("pin %s has no timing group" % pin)
    return text[:start] + body + text[end:], "%d timing groups of %s removed" % (removed, pin)


def lib_shift_check(text, pin, check, amount):
    # add amount to the pin's setup or hold constraint values
    start, end = liberty_pin(text, pin)
    body = text[start:end]
    match = re.search(r"timing_type : %s_rising;" % check, body)
    if not match:
        raise ValueError("pin %s has no %s arc" % (pin, check))
    group_start = body.rindex("timing()", 0, match.start())
    group_end = block_end(body, group_start)
    group = re.sub(r'values\("([^"]+)"\)',
                   lambda values: 'values("%s")' % ", ".join(
                       "%.5f" % (float(value) + amount) for value in values.group(1).split(",")),
                   body[group_start:group_end])
    body = body[:group_start] + group + body[group_end:]
    return text[:start] + body + text[end:], "%s constraint of %s moved by %+g ps" % (check, pin, amount)


def lib_latest_as_min(text):
    # the latest-path model under the name of its earliest-path copy
    match = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M)
    if not match:
        raise ValueError("no library line in the Liberty file")
    name = match.group(1)
    return text[:match.start(1)] + name + "_min" + text[match.end(1):], \
        "library %s renamed %s_min, its output arcs kept at the latest path" % (name, name)


def lef_drop_pin(text, pin):
    match = re.search(r"\n  PIN %s\n.*?\n  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.S)
    if not match:
        raise ValueError("no pin %s in the LEF" % pin)
    return text[:match.start()] + "\n" + text[match.end():], "pin %s removed" % pin


def lef_obstruct_notch(text, layer):
    # add a rectangle over the whole outline on one layer
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    marker = "\n    LAYER %s ;\n" % layer
    if marker not in text or not size:
        raise ValueError("no obstruction on %s or no SIZE" % layer)
    rect = "     RECT  0 0 %s %s ;\n" % size.groups()
    return text.replace(marker, marker + rect, 1), "an obstruction over the whole outline added on %s" % layer


def sdc_rename_reference(text):
    match = re.search(r"-reference_pin \[get_pins \{(\S+)\}\]", text)
    if not match:
        raise ValueError("no reference pin in the constraints")
    name = match.group(1)
    return text.replace(name, name + "_moved"), "reference pin %s renamed" % name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["lib_drop_arcs", "lib_shift_check", "lib_latest_as_min", "lef_drop_pin",
                                          "lef_obstruct_notch", "sdc_rename_reference"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--pin")
    parser.add_argument("--check", default="setup")
    parser.add_argument("--amount", type=float, default=300.0)
    parser.add_argument("--layer", default="M5")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text = handle.read()
    if arguments.fault == "lib_drop_arcs":
        broken, description = lib_drop_arcs(text, arguments.pin)
    elif arguments.fault == "lib_shift_check":
        broken, description = lib_shift_check(text, arguments.pin, arguments.check, arguments.amount)
    elif arguments.fault == "lib_latest_as_min":
        broken, description = lib_latest_as_min(text)
    elif arguments.fault == "lef_drop_pin":
        broken, description = lef_drop_pin(text, arguments.pin)
    elif arguments.fault == "lef_obstruct_notch":
        broken, description = lef_obstruct_notch(text, arguments.layer)
    else:
        broken, description = sdc_rename_reference(text)
    if broken == text:
        raise ValueError("%s changed nothing" % arguments.fault)
    with open(arguments.out, "w") as handle:
        handle.write(broken)
    print("bad_inputs: %s: %s" % (arguments.out, description))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print("bad_inputs: FAIL %s" % error)
        sys.exit(1)
