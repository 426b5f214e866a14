#!/bin/sh
# Four-state reset check in Icarus
set -eu
cd "$(dirname "$0")/.."
out=build/xcheck
mkdir -p "$out"

# run the check on one copy of the RTL; print the verdict line
run_xcheck() {
  rtl=$1
  name=$2
  echo "xcheck: compiling $name"
  iverilog -g2012 -o "$out/$name.vvp" -s wou_xcheck_tb \
    "$rtl/wou_pkg.sv" $(ls "$rtl"/*.sv | grep -v wou_pkg.sv) tb/models/*.v \
    tests/xcheck/wou_xcheck_tb.sv 2> "$out/$name.compile.log"
  echo "xcheck: running $name"
  vvp -n "$out/$name.vvp" > "$out/$name.log"
  grep "^XCHECK" "$out/$name.log" | tail -3
}

# check the design
run_xcheck rtl design
grep -q "^XCHECK PASS" "$out/design.log" || { echo "xcheck: FAIL on the design"; exit 1; }

# Plant each fault in its own copy of the RTL and require its finding.
if [ "${1:-}" = "--self-test" ]; then
  # copy the RTL and edit one file of it
  plant() {
    name=$1
    file=$2
    rm -rf "$out/${name}_rtl"
    cp -r rtl "$out/${name}_rtl"
    sed -i "$3" "$out/${name}_rtl/$file"
    if cmp -s "rtl/$file" "$out/${name}_rtl/$file"; then
      echo "xcheck: self-test could not plant its fault in $file"
      exit 1
    fi
  }

  # run the planted copy and require a failure naming the unknown output
  expect_unknown() {
    name=$1
    output=$2
    fault=$3
    run_xcheck "$out/${name}_rtl" "$name"
    if grep -q "^XCHECK PASS" "$out/$name.log"; then
      echo "xcheck: FAIL, the check passed a design with $fault"
      exit 1
    fi
    if ! grep -q "^XCHECK FAIL" "$out/$name.log"; then
      echo "xcheck: FAIL, no verdict on the design with $fault"
      exit 1
    fi
    if ! grep -q "^XCHECK unknown $output " "$out/$name.log"; then
      echo "xcheck: FAIL, the check missed the unknown $output from $fault"
      exit 1
    fi
    echo "xcheck: self-test failed as it should on $fault"
  }

  plant enable wou_cfg_decoder.sv 's/^      port_enable_q <= .1;$/      port_enable_q <= port_enable_q;/'
  expect_unknown enable req_ready "unreset port enables"

  # Both faults stay hidden until a flag is picked for release.
  plant spacing wou_release.sv "/^      spacing <= '0;\$/d"
  expect_unknown spacing rel_valid "an unreset release spacing counter"

  plant close wou_counter_bank.sv 's/^  assign write_enable = ack_write | close_drain;$/  assign write_enable = ack_write;/'
  expect_unknown close rel_valid "close values that never reach the counter bank"
fi
echo "xcheck: PASS"
