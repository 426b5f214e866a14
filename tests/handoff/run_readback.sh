#!/usr/bin/env bash
# Read-back of the hand-off views
set -u
cd "$(dirname "$0")/../.."

handoff=${HANDOFF_DIR:-build/handoff}
top_dir=${HANDOFF_TOP_DIR:-build/wou_top}
slice_dir=${HANDOFF_SLICE_DIR:-build/wou_slice}
work=${HANDOFF_WORK:-build/handoff_work}
out=${READBACK_DIR:-build/handoff_readback}
flat=${READBACK_FLAT:-$out/flat}
threads=${READBACK_THREADS:-4}
tolerance=${READBACK_TOLERANCE:-10}
corners="ss ff tt"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export LIB_DIR=${LIB_DIR:-build/asap7/lib}
export PYTHON_EXE=${PYTHON_EXE:-python3}
mkdir -p "$out/bad" "$flat"
start=$(date +%s)
passed=0
failed=0
misses=()

elapsed() {
  echo "$(( $(date +%s) - start )) s"
}

# record one check's verdict
verdict() {
  local name=$1 status=$2
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "readback: PASS $name ($(elapsed))"
  else
    failed=$((failed + 1))
    misses+=("$name")
    echo "readback: FAIL $name ($(elapsed))"
  fi
}

# A bad input must fail with the finding named; the run's own status is inverted.
expect_fail() {
  local name=$1 log=$2 status=$3 finding=$4
  if [ "$status" != 0 ] && grep -q -- "$finding" "$log"; then
    echo "readback: $name rejected: $(grep -m1 -- "$finding" "$log")"
    verdict "$name" 0
  else
    tail -5 "$log"
    echo "readback: $name was not rejected with '$finding'"
    verdict "$name" 1
  fi
}

for file in "$handoff/wou_top/wou_top.lef" "$handoff/wou_slice/wou_slice.lef" "$top_dir/final.def" \
    "$slice_dir/final.def" "$top_dir/final.odb" "$slice_dir/final.odb"; do
  [ -s "$file" ] || { echo "readback: FAIL missing $file"; echo "0 passed, 1 failed"; exit 1; }
done

# abstracts against the routed blocks' pins
notch=$(awk '/^BLOCKAGES/,/^END BLOCKAGES/' "$top_dir/final.def" \
  | sed -n 's/.*- PLACEMENT RECT ( \([0-9]*\) \([0-9]*\) ) ( \([0-9]*\) \([0-9]*\) ).*/\1 \2 \3 \4/p' \
  | awk '{printf "%.3f %.3f %.3f %.3f", $1 / 1000, $2 / 1000, $3 / 1000, $4 / 1000}')
[ -n "$notch" ] || { echo "readback: FAIL no placement blockage for the notch in $top_dir/final.def"; exit 1; }
echo "readback: notch $notch um, from the placement blockage of $top_dir/final.def"
top_lef_check=(--def "$top_dir/final.def" --notch $notch --cover-layers M1 M2 M3 M4 M5 M6 M7 M8 M9
  --supply-layer M9 --supply-shapes 26)
python3 tests/handoff/check_lef.py --lef "$handoff/wou_top/wou_top.lef" "${top_lef_check[@]}" > "$out/lef_wou_top.log" 2>&1
status=$?
cat "$out/lef_wou_top.log"
verdict "abstract wou_top" $status
python3 tests/handoff/check_lef.py --lef "$handoff/wou_slice/wou_slice.lef" --def "$slice_dir/final.def" \
  --supply-layer M6 --supply-shapes 12 > "$out/lef_wou_slice.log" 2>&1
status=$?
cat "$out/lef_wou_slice.log"
verdict "abstract wou_slice" $status

# bad abstracts: a pin removed, an obstruction over the notch
python3 tests/handoff/bad_inputs.py lef_drop_pin "$handoff/wou_top/wou_top.lef" "$out/bad/no_pin.lef" --pin cfg_ready
python3 tests/handoff/check_lef.py --lef "$out/bad/no_pin.lef" "${top_lef_check[@]}" > "$out/bad/lef_no_pin.log" 2>&1
expect_fail "bad abstract, pin removed" "$out/bad/lef_no_pin.log" $? "pin cfg_ready of the DEF is missing"
python3 tests/handoff/bad_inputs.py lef_obstruct_notch "$handoff/wou_top/wou_top.lef" "$out/bad/notch.lef" --layer M5
python3 tests/handoff/check_lef.py --lef "$out/bad/notch.lef" "${top_lef_check[@]}" > "$out/bad/lef_notch.log" 2>&1
expect_fail "bad abstract, notch obstructed" "$out/bad/lef_notch.log" $? "on M5 enters the notch"

# resolved constraints in fresh sessions
slice_libs="ss $handoff/wou_slice/wou_slice_ss.lib ff $handoff/wou_slice/wou_slice_ff.lib"
sdc_readback() {
  local design=$1 sdc=$2 figures=$3 log=$4 db spef libs=""
  if [ "$design" = wou_top ]; then
    db=$top_dir/final.odb; spef=$handoff/wou_top/wou_top.spef; libs=$slice_libs
  else
    db=$slice_dir/final.odb; spef=$handoff/wou_slice/wou_slice.spef
  fi
  env HANDOFF_DESIGN=$design HANDOFF_DB="$db" HANDOFF_SPEF="$spef" HANDOFF_SLICE_LIB_DICT="$libs" \
    READBACK_SDC="$sdc" READBACK_FIGURES="$figures" \
    timeout 1800 openroad -exit -no_init -threads "$threads" tests/handoff/sdc_readback.tcl > "$log" 2>&1
}
for design in wou_top wou_slice; do
  for mode in func shift; do
    echo "readback: reading $design.$mode.sdc back ($(elapsed))"
    log=$out/sdc_$design.$mode.log
    sdc_readback $design "$handoff/$design/$design.$mode.sdc" "$work/$design.$mode.slack" "$log"
    status=$?
    grep -E '^(sdc_readback|FAIL)' "$log" || tail -5 "$log"
    verdict "constraints $design $mode" $status
  done
done

# bad constraints: the budgets' reference register renamed, and the project's own file
python3 tests/handoff/bad_inputs.py sdc_rename_reference "$handoff/wou_slice/wou_slice.func.sdc" "$out/bad/reference.sdc"
sdc_readback wou_slice "$out/bad/reference.sdc" "$work/wou_slice.func.slack" "$out/bad/sdc_reference.log"
expect_fail "bad constraints, reference renamed" "$out/bad/sdc_reference.log" $? "not found"
sdc_readback wou_slice constraints/wou_slice.func.sdc "$work/wou_slice.func.slack" "$out/bad/sdc_project.log"
expect_fail "bad constraints, project file" "$out/bad/sdc_project.log" $? "still holds 'at_mean_arrival'"

# the unit placed and timed in a test wrapper
python3 tests/handoff/wrapper.py placed --netlist "$handoff/wou_top/wou_top.v" --module handoff_wrapper \
  --out "$out/wrapper.v" || exit 1
wrapper_run() {
  local views=$1 dir=$2
  env HANDOFF_DIR="$views" READBACK_WORK="$dir" READBACK_WRAPPER="$out/wrapper.v" READBACK_NOTCH="$notch" \
    timeout 1800 openroad -exit -no_init -threads "$threads" tests/handoff/wrapper.tcl > "$dir.log" 2>&1
}
echo "readback: placing and timing the wrapper ($(elapsed))"
wrapper_run "$handoff" "$out/wrapper"
status=$?
grep -E '^(readback|FAIL)' "$out/wrapper.log" || tail -20 "$out/wrapper.log"
[ -s "$out/wrapper/wrapper_timing.txt" ] && cat "$out/wrapper/wrapper_timing.txt"
verdict "wrapper" $status

# bad model: the clock-to-output arcs of cfg_ready removed at SS, from both files
mkdir -p "$out/bad/views/wou_top"
for corner in ff tt; do
  for file in wou_top_$corner.lib wou_top_${corner}_min.lib; do
    ln -sf "$(realpath "$handoff/wou_top/$file")" "$out/bad/views/wou_top/$file"
  done
done
ln -sf "$(realpath "$handoff/wou_top/wou_top.lef")" "$out/bad/views/wou_top/wou_top.lef"
for file in wou_top_ss.lib wou_top_ss_min.lib; do
  python3 tests/handoff/bad_inputs.py lib_drop_arcs "$handoff/wou_top/$file" "$out/bad/views/wou_top/$file" --pin cfg_ready
done
echo "readback: placing and timing the wrapper with the bad model ($(elapsed))"
wrapper_run "$out/bad/views" "$out/bad/wrapper"
expect_fail "bad model, arc removed" "$out/bad/wrapper.log" $? "no max path through u_unit/cfg_ready at SS"

# port slacks of the model and of the flat unit
python3 tests/handoff/wrapper.py pass_through --netlist "$handoff/wou_top/wou_top.v" --module handoff_unit \
  --out "$out/unit.v" || exit 1
model_run() {
  local max_lib=$1 min_lib=$2 corner=$3 figures=$4
  env PORT_KIND=model PORT_CORNER=$corner PORT_FIGURES="$figures" PORT_MODEL="$max_lib" PORT_MODEL_MIN="$min_lib" \
    PORT_WRAPPER="$out/unit.v" timeout 600 sta -no_splash -threads 1 -exit tests/handoff/port_timing.tcl \
    > "$figures.log" 2>&1
}
comparison=()
for corner in $corners; do
  model_run "$handoff/wou_top/wou_top_$corner.lib" "$handoff/wou_top/wou_top_${corner}_min.lib" $corner \
    "$out/model_$corner.txt" || { tail -5 "$out/model_$corner.txt.log"; echo "readback: FAIL no model figures at $corner"; }
  if [ ! -s "$flat/flat_$corner.txt" ]; then
    echo "readback: timing the flat unit at $corner, about 5 minutes ($(elapsed))"
    env PORT_KIND=flat PORT_CORNER=$corner PORT_FIGURES="$flat/flat_$corner.txt" \
      PORT_SLICE_NETLIST="$handoff/wou_slice/wou_slice.v" PORT_TOP_NETLIST="$handoff/wou_top/wou_top.v" \
      PORT_SLICE_SPEF="$handoff/wou_slice/wou_slice.spef" PORT_TOP_SPEF="$handoff/wou_top/wou_top.spef" \
      timeout 3600 sta -no_splash -threads "$threads" -exit tests/handoff/port_timing.tcl > "$flat/flat_$corner.log" 2>&1 \
      || { tail -5 "$flat/flat_$corner.log"; echo "readback: FAIL no flat figures at $corner"; }
  else
    echo "readback: flat figures at $corner from $flat/flat_$corner.txt"
  fi
  comparison+=(--corner $corner "$flat/flat_$corner.txt" "$out/model_$corner.txt")
done
python3 tests/handoff/compare.py "${comparison[@]}" --tolerance "$tolerance" --out "$out/model_flat.txt" \
  > "$out/compare.log" 2>&1
status=$?
grep -E '^(FAIL|compare)' "$out/compare.log"
verdict "model against flat" $status

# bad model: the setup check of req_data[0] moved by 300 ps at SS
python3 tests/handoff/bad_inputs.py lib_shift_check "$handoff/wou_top/wou_top_ss.lib" "$out/bad/shifted_ss.lib" \
  --pin "req_data[0]" --check setup --amount 300
model_run "$out/bad/shifted_ss.lib" "$handoff/wou_top/wou_top_ss_min.lib" ss "$out/bad/model_ss.txt"
python3 tests/handoff/compare.py --corner ss "$flat/flat_ss.txt" "$out/bad/model_ss.txt" --tolerance "$tolerance" \
  --out "$out/bad/model_flat.txt" > "$out/bad/compare.log" 2>&1
status=$?
# The good model must not show the planted miss, or the test proves nothing.
if grep -q "^ss req_data\[0\] setup nominal" "$out/model_flat.txt.misses"; then
  echo "readback: req_data[0] setup is already beyond the tolerance in the good model"
  verdict "bad model, setup moved" 1
elif [ $status != 0 ] && grep -Eq "^ss req_data\[0\] setup nominal -(29[0-9]|3[0-9][0-9])\." \
    "$out/bad/model_flat.txt.misses"; then
  echo "readback: bad model, setup moved rejected: $(grep "^ss req_data\[0\] setup nominal" "$out/bad/model_flat.txt.misses")"
  verdict "bad model, setup moved" 0
else
  grep "req_data\[0\]" "$out/bad/model_flat.txt.misses"
  verdict "bad model, setup moved" 1
fi

# bad model: the SS parts merged again without the derate correction
parts=()
for slew in $(ls "$work/flat_model_ss" 2>/dev/null | sed -n 's/^slew_\([0-9]*\)\.lib$/\1/p' | sort -n); do
  parts+=("$slew=$work/flat_model_ss/slew_$slew.lib")
done
python3 flow/wou_slice/slew_tables.py "$out/bad/uncorrected_ss.lib" "${parts[@]}" \
  && python3 flow/handoff/min_arcs.py "$out/bad/uncorrected_ss.lib" "$work/flat_model_ss/arrivals.txt" \
    "$out/bad/uncorrected_ss_min.lib"
model_run "$out/bad/uncorrected_ss.lib" "$out/bad/uncorrected_ss_min.lib" ss "$out/bad/uncorrected_ss.txt"
python3 tests/handoff/compare.py --corner ss "$flat/flat_ss.txt" "$out/bad/uncorrected_ss.txt" --tolerance "$tolerance" \
  --out "$out/bad/uncorrected.txt" > "$out/bad/uncorrected.log" 2>&1
expect_fail "bad model, no derate correction" "$out/bad/uncorrected.log" $? "^FAIL ss: .* with derates, "

# bad model: the SS earliest-path file holding the latest paths
python3 tests/handoff/bad_inputs.py lib_latest_as_min "$handoff/wou_top/wou_top_ss.lib" "$out/bad/latest_ss_min.lib"
model_run "$handoff/wou_top/wou_top_ss.lib" "$out/bad/latest_ss_min.lib" ss "$out/bad/latest_ss.txt"
python3 tests/handoff/compare.py --corner ss "$flat/flat_ss.txt" "$out/bad/latest_ss.txt" --tolerance "$tolerance" \
  --out "$out/bad/latest.txt" > "$out/bad/latest.log" 2>&1
expect_fail "bad model, latest paths for hold" "$out/bad/latest.log" $? "^FAIL ss: ack_ready hold without derates"

echo "readback: model against flat table in $out/model_flat.txt"
for miss in "${misses[@]}"; do echo "readback: miss: $miss"; done
echo "$passed passed, $failed failed"
[ $failed = 0 ]
