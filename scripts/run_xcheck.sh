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

# Show that the check fails when the port enables lose their reset.
if [ "${1:-}" = "--self-test" ]; then
  rm -rf "$out/bad_rtl"
  cp -r rtl "$out/bad_rtl"
  sed -i 's/^      port_enable_q <= .1;$/      port_enable_q <= port_enable_q;/' "$out/bad_rtl/wou_cfg_decoder.sv"
  if cmp -s rtl/wou_cfg_decoder.sv "$out/bad_rtl/wou_cfg_decoder.sv"; then
    echo "xcheck: self-test could not plant its fault"
    exit 1
  fi
  run_xcheck "$out/bad_rtl" bad
  if grep -q "^XCHECK PASS" "$out/bad.log"; then
    echo "xcheck: FAIL, the check passed a design with unreset port enables"
    exit 1
  fi
  echo "xcheck: self-test failed as it should on unreset port enables"
fi
echo "xcheck: PASS"
