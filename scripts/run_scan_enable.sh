#!/bin/bash
# Scan enable timing in shift mode at both levels
set -uo pipefail
cd "$(dirname "$0")/.."

self_test=0
[ "${1:-}" = "--self-test" ] && self_test=1
out=build/scan_enable
mkdir -p "$out"
threads=${CHECK_THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} LIB_DIR=${LIB_DIR:-build/asap7/lib} NUM_THREADS=$threads
failed=0

# run one session; 0 passed, 1 failed, 2 broke down
session() {
  local level=$1 corner=$2 sdc=$3 name=$4
  local log=$out/$name.log
  env SCAN_LEVEL=$level SCAN_CORNER=$corner SCAN_SDC="$sdc" SCAN_FIGURES="$out/$name.rpt" \
    openroad -exit -no_init -threads "$threads" scripts/level_scan_enable.tcl > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|scan_enable:)' "$log" | sed "s/^/  $name: /"
  if ! tail -1 "$log" | grep -Eq '^scan_enable: (PASS|FAIL)$'; then
    tail -20 "$log"
    echo "run_scan_enable: $name broke down, log $log"
    return 2
  fi
  return $status
}

# time both levels at both corners
for level in wou_slice wou_top; do
  for corner in ss ff; do
    echo "run_scan_enable: $level at $corner"
    session $level $corner constraints/$level.shift.sdc $level.$corner || failed=1
  done
done

# Show that the check fails when scan_en is held by a case analysis again.
if [ $self_test = 1 ]; then
  bad_sdc=$out/held_scan_en.shift.sdc
  { cat constraints/wou_slice.shift.sdc; echo "set_case_analysis 1 [get_ports scan_en]"; } > "$bad_sdc"
  echo "run_scan_enable: self-test, scan_en held at 1"
  session wou_slice ff "$bad_sdc" self_test.held
  status=$?
  if [ $status = 0 ]; then
    echo "run_scan_enable: self-test FAIL, the check passed with scan_en held"; failed=2
  elif [ $status = 2 ] || ! grep -Eq '^FAIL (scan_en times (setup|hold) on 0 of [0-9]+ SE pins|no (setup|hold) path from scan_en)' "$out/self_test.held.log"; then
    echo "run_scan_enable: self-test FAIL, no finding of untimed SE pins"; failed=2
  else
    echo "run_scan_enable: self-test rejected: $(grep -m1 -E '^FAIL (scan_en times|no)' "$out/self_test.held.log")"
  fi
fi

if [ $failed != 0 ]; then
  echo "run_scan_enable: FAIL"
  exit $failed
fi
echo "run_scan_enable: PASS"
