#!/bin/bash
# Flat timing and clock tree check of the unit
set -uo pipefail
cd "$(dirname "$0")/.."

stage=""
self_test=0
spef=1
while [ $# -gt 0 ]; do
  case $1 in
    --stage) stage=$2; shift 2 ;;
    --no-spef) spef=0; shift ;;
    --self-test) self_test=1; shift ;;
    *) echo "usage: $0 [--stage SLICE[:TOP]] [--no-spef] [--self-test]"; exit 2 ;;
  esac
done

modes=${FLAT_MODES-func shift}
corners=${FLAT_CORNERS-ss ff}
clock_corners=${FLAT_CLOCK_CORNERS-ss ff tt}
threads=${FLAT_THREADS:-4}
jobs=${FLAT_JOBS:-1}
session_threads=$(( threads / jobs > 0 ? threads / jobs : 1 ))
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export LIB_DIR=${LIB_DIR:-build/asap7/lib}

# choose the inputs: the final views, or netlists written from stage databases
if [ -z "$stage" ]; then
  [ $spef = 1 ] || { echo "run_flat_timing: --no-spef is for stage databases only"; exit 2; }
  export FLAT_OUT=build/flat
  export FLAT_SLICE_NETLIST=build/wou_slice/final.v FLAT_TOP_NETLIST=build/wou_top/final.v
  export FLAT_SLICE_SPEF=build/wou_slice/final.spef FLAT_TOP_SPEF=build/wou_top/final.spef
  for file in $FLAT_SLICE_NETLIST $FLAT_TOP_NETLIST $FLAT_SLICE_SPEF $FLAT_TOP_SPEF; do
    [ -f "$file" ] || { echo "run_flat_timing: FAIL, missing $file"; exit 1; }
  done
  parasitics="the final SPEF of both levels"
  mkdir -p "$FLAT_OUT"
else
  slice_stage=${stage%%:*}
  top_stage=${stage#*:}
  export FLAT_OUT=build/flat_dev
  mkdir -p "$FLAT_OUT"
  for level in wou_slice wou_top; do
    level_stage=$([ $level = wou_slice ] && echo "$slice_stage" || echo "$top_stage")
    db=build/$level/$level_stage.odb
    [ -f "$db" ] || { echo "run_flat_timing: FAIL, missing $db"; exit 1; }

    # Copy the database first, because a running stage may rewrite it.
    cp "$db" "$FLAT_OUT/$level.$level_stage.odb"
    echo "run_flat_timing: writing the $level netlist from $db"
    env VIEWS_DB="$FLAT_OUT/$level.$level_stage.odb" VIEWS_STEM="$FLAT_OUT/$level" VIEWS_SPEF=$spef \
      openroad -exit -no_init -threads "$threads" scripts/flat_timing_views.tcl > "$FLAT_OUT/$level.views.log" 2>&1 \
      || { tail -20 "$FLAT_OUT/$level.views.log"; echo "run_flat_timing: FAIL, no views from $db"; exit 1; }
  done
  export FLAT_SLICE_NETLIST=$FLAT_OUT/wou_slice.v FLAT_TOP_NETLIST=$FLAT_OUT/wou_top.v
  if [ $spef = 1 ]; then
    export FLAT_SLICE_SPEF=$FLAT_OUT/wou_slice.spef FLAT_TOP_SPEF=$FLAT_OUT/wou_top.spef
    parasitics="placement estimates from the $stage databases"
  else
    export FLAT_SLICE_SPEF=none FLAT_TOP_SPEF=none
    parasitics="zero wire parasitics (no SPEF read), from the $stage databases"
  fi
fi

# Run one sta session and write its status: 0 passed, 1 failed, 2 broke
# down (no figures written).
session() {
  local script=$1 mode=$2 corner=$3 name=$4 figures=$5 fault=${6:-}
  local log=$FLAT_OUT/$name.log start status
  rm -f "$figures" "$FLAT_OUT/$name.status"
  start=$(date +%s)
  env FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_BREAK="$fault" \
    sta -no_splash -threads "$session_threads" -exit "$script" > "$log" 2>&1
  status=$?
  {
    grep -E '^(PASS|FAIL|broken:|flat: (parasitics|no SPEF|.*port budgets))' "$log" | sed 's/^/  /'
    if [ ! -s "$figures" ] || ! grep -q '^verdict ' "$figures"; then
      tail -20 "$log"
      echo "run_flat_timing: $name broke down after $(( $(date +%s) - start )) s, log $log"
      status=2
    else
      echo "run_flat_timing: $name $(figure "$figures" verdict) after $(( $(date +%s) - start )) s"
    fi
  } > "$FLAT_OUT/$name.summary"
  echo $status > "$FLAT_OUT/$name.status"
  cat "$FLAT_OUT/$name.summary"
}

# read one value from a figures file
figure() {
  awk -v key="$2" '$1 == key {print $2}' "$1"
}

# start a session, keeping at most FLAT_JOBS running
names=()
start_session() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  echo "run_flat_timing: $4 started"
  names+=("$4")
  session "$@" &
}

# time every mode and corner, and measure the clock tree at every corner
for mode in $modes; do
  for corner in $corners; do
    start_session scripts/flat_timing.tcl "$mode" "$corner" "flat_timing.$mode.$corner" \
      "$FLAT_OUT/$mode.$corner.timing.rpt"
  done
done
for corner in $clock_corners; do
  start_session scripts/check_clock_tree.tcl func "$corner" "check_clock_tree.$corner" "$FLAT_OUT/clock.$corner.rpt"
done

# Show that each check fails on a planted fault: a copy of the functional
# SDC with 1000 ps more uncertainty, and 200 fF of extra wire on the leaf
# clock net of the latest sink.
if [ $self_test = 1 ]; then
  start_session scripts/flat_timing.tcl func ss self_test.uncertainty "$FLAT_OUT/break.func.ss.timing.rpt" uncertainty
  start_session scripts/check_clock_tree.tcl func tt self_test.leaf_load "$FLAT_OUT/break.clock.tt.rpt" leaf_load
fi
wait

failed=0
broken=0
for name in "${names[@]}"; do
  case $(cat "$FLAT_OUT/$name.status") in
    0) ;;
    1) [[ $name == self_test.* ]] || failed=1 ;;
    *) broken=1 ;;
  esac
done

# tabulate the figures
{
  echo "Flat timing of wou_top with eight wou_slice copies, $parasitics"
  echo
  printf "%-6s %-6s %12s %14s %12s %8s\n" mode corner "WNS (ps)" "TNS (ps)" "hold (ps)" verdict
  for mode in $modes; do
    for corner in $corners; do
      file=$FLAT_OUT/$mode.$corner.timing.rpt
      if [ -s "$file" ]; then
        printf "%-6s %-6s %12s %14s %12s %8s\n" "$mode" "$corner" "$(figure "$file" setup_wns_ps)" \
          "$(figure "$file" setup_tns_ps)" "$(figure "$file" hold_wns_ps)" "$(figure "$file" verdict)"
      else
        printf "%-6s %-6s %12s %14s %12s %8s\n" "$mode" "$corner" - - - ERROR
      fi
    done
  done
  for corner in $corners; do
    file=$FLAT_OUT/shift.$corner.timing.rpt
    [[ " $modes " == *" shift "* ]] || continue
    if [ -s "$file" ] && [ -n "$(figure "$file" scan_enable_pins)" ]; then
      echo "scan_en in shift at $corner: $(figure "$file" scan_enable_pins) SE pins," \
        "$(figure "$file" scan_enable_setup_ps_untimed) untimed, setup $(figure "$file" scan_enable_setup_ps) ps," \
        "hold $(figure "$file" scan_enable_hold_ps) ps"
    else
      echo "scan_en in shift at $corner: ERROR, no figures"
    fi
  done
  echo
  printf "%-6s %8s %16s %10s %16s %8s\n" corner sinks "insertion (ps)" "skew (ps)" "clock slew (ps)" verdict
  for corner in $clock_corners; do
    file=$FLAT_OUT/clock.$corner.rpt
    if [ -s "$file" ]; then
      printf "%-6s %8s %16s %10s %16s %8s\n" "$corner" "$(figure "$file" sinks)" "$(figure "$file" insertion_max_ps)" \
        "$(figure "$file" skew_ps)" "$(figure "$file" slew_max_ps)" "$(figure "$file" verdict)"
    else
      printf "%-6s %8s %16s %10s %16s %8s\n" "$corner" - - - - ERROR
    fi
  done
} > "$FLAT_OUT/flat_timing.rpt"
cat "$FLAT_OUT/flat_timing.rpt"

# judge the planted faults
if [ $self_test = 1 ]; then
  log=$FLAT_OUT/self_test.uncertainty.log
  clean=$FLAT_OUT/func.ss.timing.rpt
  bad=$FLAT_OUT/break.func.ss.timing.rpt
  if [ "$(cat "$FLAT_OUT/self_test.uncertainty.status")" != 1 ]; then
    echo "run_flat_timing: self-test FAIL, flat_timing did not fail on 1000 ps of extra uncertainty"; broken=1
  elif ! grep -q '^FAIL setup WNS' "$log" || ! grep -q '^FAIL worst hold' "$log"; then
    echo "run_flat_timing: self-test FAIL, flat_timing failed without a setup and a hold finding"; broken=1
  elif [ ! -s "$clean" ] || awk -v a="$(figure "$clean" setup_wns_ps)" -v b="$(figure "$bad" setup_wns_ps)" \
      -v c="$(figure "$clean" hold_wns_ps)" -v d="$(figure "$bad" hold_wns_ps)" \
      'BEGIN {exit !(a - b < 999 || c - d < 999)}'; then
    echo "run_flat_timing: self-test FAIL, the slacks did not move by the 1000 ps planted"; broken=1
  else
    echo "run_flat_timing: self-test flat_timing rejected the planted uncertainty:" \
      "WNS $(figure "$clean" setup_wns_ps) to $(figure "$bad" setup_wns_ps) ps," \
      "hold $(figure "$clean" hold_wns_ps) to $(figure "$bad" hold_wns_ps) ps"
  fi

  log=$FLAT_OUT/self_test.leaf_load.log
  if [ "$(cat "$FLAT_OUT/self_test.leaf_load.status")" != 1 ]; then
    echo "run_flat_timing: self-test FAIL, check_clock_tree did not fail on a loaded leaf clock net"; broken=1
  elif ! grep -q '^FAIL clock-pin slew' "$log" || ! grep -q '^broken: .* now arrives' "$log"; then
    echo "run_flat_timing: self-test FAIL, check_clock_tree failed without a slew finding"; broken=1
  else
    echo "run_flat_timing: self-test check_clock_tree rejected the loaded leaf net:" \
      "$(grep -m1 '^broken: .* now arrives' "$log" | sed 's/^broken: //')"
  fi
fi

if [ $broken = 1 ]; then
  echo "run_flat_timing: FAIL, a session broke down or a self-test did not hold"
  exit 2
fi
if [ $failed = 1 ]; then
  echo "run_flat_timing: FAIL"
  exit 1
fi
echo "run_flat_timing: PASS"
