#!/bin/bash
# Cell mix, utilization and channel check of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

stage=final
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --stage) stage=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "usage: $0 [--stage SLICE[:TOP]] [--self-test]"; exit 2 ;;
  esac
done
slice_stage=${stage%%:*}
top_stage=${stage#*:}
out=build/check_cells
mkdir -p "$out"
threads=${CHECK_THREADS:-4}
failed=0

# Copy each database first, because a running stage may rewrite it.
for level in wou_slice wou_top; do
  level_stage=$([ $level = wou_slice ] && echo "$slice_stage" || echo "$top_stage")
  db=build/$level/$level_stage.odb
  [ -f "$db" ] || { echo "run_check_cells: FAIL, missing $db"; exit 1; }
  cp "$db" "$out/$level.odb"
done

# run the check on one database and print its findings
check() {
  level=$1 name=$2 bad=$3
  log=$out/$name.log
  env CHECK_DB="$out/$level.odb" CHECK_BREAK="$bad" \
    openroad -exit -no_init -threads "$threads" scripts/check_cells.tcl > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|broken:|  channel|utilization|check_cells:)' "$log"
  if ! tail -1 "$log" | grep -Eq '^check_cells: (PASS|FAIL)'; then
    tail -20 "$log"
    echo "run_check_cells: $name broke down, log $log"
    return 2
  fi
  return $status
}

# check both levels
for level in wou_slice wou_top; do
  echo "run_check_cells: $level"
  check $level $level "" || failed=1
done

# Show that the check fails on each kind of bad database: hold buffers added
# under each name that the flow gives them, cells swapped to SLVT, cells added
# past the band, a slice moved off its pitch.
if [ $self_test = 1 ]; then
  for case in wou_slice:hold_buffers:'hold buffers' wou_top:eco_hold_buffers:'hold buffers' \
      wou_slice:routed_hold_buffers:'hold buffers' wou_slice:slvt:'SLVT' \
      wou_slice:utilization:'utilization .* outside' wou_top:channel:'channel .* between u_slice_4 and u_slice_5'; do
    IFS=: read -r level bad expected <<< "$case"
    echo "run_check_cells: self-test $bad on $level"
    check $level "break_$bad" "$bad"
    status=$?
    if [ $status = 0 ]; then
      echo "run_check_cells: self-test FAIL, $bad passed the check"; failed=2
    elif [ $status = 2 ] || ! grep -Eq "^FAIL $expected" "$out/break_$bad.log"; then
      echo "run_check_cells: self-test FAIL, $bad failed without the expected finding"; failed=2
    else
      echo "run_check_cells: self-test $bad rejected"
    fi
  done
fi

if [ $failed != 0 ]; then
  echo "run_check_cells: FAIL"
  exit $failed
fi
echo "run_check_cells: PASS"
