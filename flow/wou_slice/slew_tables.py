"""Merge the slice's timing models written at several input slews into one.

OpenSTA's write_timing_model gives each setup and hold check one scalar value,
timed at the input transition that the session sets. The slice's input pins
drive a wire and a register or gate inside it, so a slower edge at the pin
costs setup there (about 20 ps at 60 ps of slew at SS, 40 ps at 150 ps) and
gives hold back. A model timed at one slew is optimistic for every pin whose
edge is slower, and the top's own timing then reads better than the flat unit.

The session writes the model once for each input slew in a list. This script
checks that the files differ only in the check values, and writes one model
whose setup and hold checks are tables over the constrained pin's transition.

    slew_tables.py OUT SLEW=FILE[,DERATES] SLEW=FILE[,DERATES] ...
    slew_tables.py --self-test

The first file gives every other line of the model. The script fails on any
difference between the files other than a check value.

write_timing_model leaves the derates out of the checks. A DERATES file
holds one line per input: its name, then the setup slack that the derates
take at a rising and a falling input, then the same for hold (ps). Each
goes onto the input's setup or hold check at that slew, and an input check
without a line fails the merge.

The self-test merges two small models, with and without derates, and checks
that a pair differing outside a check value and a check without a derate
line both fail.
"""

import re
import sys

TEMPLATE = "constrained_slew"
CHECK = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\) \{\s*$')
VALUE = re.compile(r'^(\s*)values\("([-0-9.eE+]+)"\);\s*$')
TEMPLATE_END = re.compile(r'^\s*lu_table_template\(')
PIN = re.compile(r'^\s*pin\("([^"]+)"\)')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
DERATE_COLUMN = {("setup_rising", "rise"): 0, ("setup_rising", "fall"): 1,
                 ("hold_rising", "rise"): 2, ("hold_rising", "fall"): 3}


def fail(message):
    sys.exit(f"slew_tables: {message}")


def main():
    if sys.argv[1:] == ["--self-test"]:
        self_test()
        return
    if len(sys.argv) < 4:
        fail("usage: slew_tables.py OUT SLEW=FILE SLEW=FILE ...")
    merge(sys.argv[1], sys.argv[2:])


def merge(out, args):
    parts = []
    derates = []
    for arg in args:
        slew, sep, path = arg.partition("=")
        if not sep:
            fail(f"argument {arg!r} is not SLEW=FILE[,DERATES]")
        path, _, derate_path = path.partition(",")
        parts.append((float(slew), path))
        derates.append(read_derates(derate_path) if derate_path else None)
    if any(d is None for d in derates) and any(d is not None for d in derates):
        fail("either every slew or none has a derates file")
    slews = [slew for slew, _ in parts]
    if slews != sorted(set(slews)) or slews[0] < 0:
        fail(f"slews must rise from 0 or more: {slews}")
    texts = []
    for _, path in parts:
        with open(path) as f:
            texts.append(f.read().splitlines())
    lengths = {len(t) for t in texts}
    if len(lengths) != 1:
        fail(f"the models differ in length: {sorted(lengths)} lines")

    merged = []
    checks = 0
    last_template = None
    in_check = None
    pin = timing_type = None
    for number, lines in enumerate(zip(*texts), 1):
        base = lines[0]
        check = CHECK.match(base)
        value = VALUE.match(base)
        if PIN.match(base):
            pin = PIN.match(base).group(1)
        if TIMING_TYPE.match(base):
            timing_type = TIMING_TYPE.match(base).group(1)
        if check:
            if any(line != base for line in lines):
                fail(f"line {number}: the models differ outside a check value")
            merged.append(f"{check.group(1)}{check.group(2)}_constraint({TEMPLATE}) {{")
            in_check = check.group(2)
            continue
        if in_check and value:
            values = []
            for line, derate in zip(lines, derates):
                match = VALUE.match(line)
                if not match:
                    fail(f"line {number}: a check value is missing in one model")
                if derate is None:
                    values.append(match.group(2))
                    continue
                column = DERATE_COLUMN.get((timing_type, in_check))
                if column is None:
                    fail(f"line {number}: no derate for a {timing_type} check")
                if pin not in derate:
                    fail(f"line {number}: no derate line for input {pin}")
                values.append(f"{float(match.group(2)) + derate[pin][column]:.5f}")
            merged.append(f'{value.group(1)}values("{", ".join(values)}");')
            checks += 1
            in_check = None
            continue
        if in_check:
            fail(f"line {number}: a scalar check without one value")
        if any(line != base for line in lines):
            fail(f"line {number}: the models differ outside a check value: {base.strip()!r}")
        if TEMPLATE_END.match(base):
            last_template = len(merged)
        merged.append(base)

    if checks == 0:
        fail("no scalar setup or hold check found")
    if last_template is None:
        fail("no lu_table_template found to place the new template after")
    # the new template goes ahead of the last existing one
    index = ", ".join(f"{slew:g}" for slew in slews)
    indent = re.match(r"^(\s*)", merged[last_template]).group(1)
    template = [
        f"{indent}lu_table_template({TEMPLATE}) {{",
        f"{indent}  variable_1 : constrained_pin_transition;",
        f'{indent}  index_1("{index}");',
        f"{indent}}}",
    ]
    merged[last_template:last_template] = template
    with open(out, "w") as f:
        f.write("\n".join(merged) + "\n")
    print(f"slew_tables: {out}: {checks} checks over {len(slews)} input slews ({index} ps)")


SAMPLE = """library (sample) {
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.0, 2.0");
  }
  cell ("sample") {
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("%s");
        }
        fall_constraint(scalar) {
          values("%s");
        }
      }
    }
  }
}
"""


def read_derates(path):
    derate = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}:{number}: expected an input and four values")
            try:
                values = [float(field) for field in fields[1:]]
            except ValueError:
                fail(f"{path}:{number}: a value is not a number")
            if min(values) < 0:
                fail(f"{path}:{number}: a derate that gives slack back")
            derate[fields[0]] = values
    if not derate:
        fail(f"{path}: no derate lines")
    return derate


def self_test():
    import os
    import tempfile
    with tempfile.TemporaryDirectory() as folder:
        files = []
        for name, text in (("a", SAMPLE % ("10.0", "11.0")), ("b", SAMPLE % ("25.0", "27.0")),
                           ("bad", (SAMPLE % ("25.0", "27.0")).replace('"clk"', '"clk2"'))):
            path = os.path.join(folder, name + ".lib")
            with open(path, "w") as f:
                f.write(text)
            files.append(path)
        out = os.path.join(folder, "out.lib")
        merge(out, [f"0={files[0]}", f"60={files[1]}"])
        with open(out) as f:
            text = f.read()
        for wanted in ('index_1("0, 60");', 'values("10.0, 25.0");', 'values("11.0, 27.0");',
                       "rise_constraint(constrained_slew)"):
            if wanted not in text:
                fail(f"self-test: the merged model lacks {wanted}")
        try:
            merge(out, [f"0={files[0]}", f"60={files[2]}"])
        except SystemExit as error:
            print(f"self-test: a pair differing outside a check value failed as it should ({error})")
        else:
            fail("self-test: a pair differing outside a check value was merged")
        good = os.path.join(folder, "good.derates")
        other = os.path.join(folder, "other.derates")
        with open(good, "w") as f:
            f.write("d 1.5 2.5 0.5 0.25\n")
        with open(other, "w") as f:
            f.write("e 1.5 2.5 0.5 0.25\n")
        merge(out, [f"0={files[0]},{good}", f"60={files[1]},{good}"])
        with open(out) as f:
            text = f.read()
        if 'values("11.50000, 26.50000");' not in text or 'values("13.50000, 29.50000");' not in text:
            fail("self-test: the derates did not go onto the setup checks")
        try:
            merge(out, [f"0={files[0]},{other}", f"60={files[1]},{other}"])
        except SystemExit as error:
            print(f"self-test: a check without a derate line failed as it should ({error})")
        else:
            fail("self-test: a check without a derate line was merged")
    print("slew_tables: self-test passed")


if __name__ == "__main__":
    main()
