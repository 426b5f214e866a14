#!/bin/sh
# Four-state reset check in Icarus
set -eu
out=build/xcheck
mkdir -p "$out"

# compile the unit with the macro and clock-gate models
echo "xcheck: compiling"
iverilog -g2012 -o "$out/xcheck.vvp" -s wou_xcheck_tb \
  rtl/wou_pkg.sv $(ls rtl/*.sv | grep -v wou_pkg.sv) tb/models/*.v tests/xcheck/wou_xcheck_tb.sv

# run, and fail unless the bench says it passed
echo "xcheck: running"
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
