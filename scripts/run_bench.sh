#!/usr/bin/env bash
# Germander-WOU unit testbench runner
set -u

cd "$(dirname "$0")/.."

# runs, one plusargs entry per line
RUNS=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=directed +case=flags"
  "+test=directed +case=acks"
  "+test=directed +case=window"
  "+test=directed +case=count"
  "+test=reset +case=beats"
  "+test=reset +case=state +seed=4"
)
PERIOD_NS=1

BUILD=${BENCH_BUILD:-build/bench}
mkdir -p "$BUILD"

# build
SOURCES=(rtl/wou_pkg.sv)
for f in rtl/*.sv; do
  [ "$f" = rtl/wou_pkg.sv ] || SOURCES+=("$f")
done
SOURCES+=(tb/models/*.v tb/wou_tb_pkg.sv tb/wou_tb.sv)
for f in "${SOURCES[@]}"; do
  if [ ! -f "$f" ]; then
    echo "run_bench: missing source $f"
    exit 1
  fi
done
echo "run_bench: building with Verilator into $BUILD"
build_start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps \
    --top-module wou_tb -Mdir "$BUILD/obj" "${SOURCES[@]}" > "$BUILD/build.log" 2>&1; then
  tail -40 "$BUILD/build.log"
  echo "run_bench: build failed"
  exit 1
fi
echo "run_bench: built in $(( $(date +%s) - build_start )) s, running ${#RUNS[@]} runs"

# run every entry; Verilator's own report lines start with "- "
failed=0
total_start=$(date +%s.%N)
for args in "${RUNS[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/$(echo "$name" | tr ',=' '__').log"
  printf '%-32s ' "$name"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$BUILD/obj/Vwou_tb" $args "+period_ns=$PERIOD_NS" > "$log" 2>&1
  rc=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%s  %6.2f s  %s\n' "$result" "$seconds" "$log"
  grep '^FIGURE' "$log" | sed 's/^/    /'
  if [ "$result" = FAIL ]; then
    grep -m 5 "BENCH FAIL" "$log" | sed 's/^/    /'
    [ $rc -ne 0 ] && echo "    exit code $rc"
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'run_bench: %d runs, %d failed, %.2f s in all\n' "${#RUNS[@]}" "$failed" "$total"
[ $failed -eq 0 ]
