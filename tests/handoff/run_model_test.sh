#!/usr/bin/env bash
# Unit model flow on a small unit
set -u
cd "$(dirname "$0")/../.."

out=${MODEL_TEST_DIR:-build/model_test}
lib_dir=${MODEL_TEST_LIBS:-$out/lib}
corners=${MODEL_TEST_CORNERS:-ss ff}
tolerance=10
design=tests/handoff/small_unit
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export LIB_DIR=$lib_dir
export PYTHON_EXE=${PYTHON_EXE:-python3}
mkdir -p "$out/bad" "$lib_dir"
start=$(date +%s)
passed=0
failed=0
misses=()

elapsed() {
  echo "$(( $(date +%s) - start )) s"
}

verdict() {
  local name=$1 status=$2
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "model_test: PASS $name ($(elapsed))"
  else
    failed=$((failed + 1))
    misses+=("$name")
    echo "model_test: FAIL $name ($(elapsed))"
  fi
}

# A bad input must fail with the finding named; the run's own status is inverted.
expect_fail() {
  local name=$1 log=$2 status=$3 finding=$4
  if [ "$status" != 0 ] && grep -Eq -- "$finding" "$log"; then
    echo "model_test: $name rejected: $(grep -Em1 -- "$finding" "$log")"
    verdict "$name" 0
  else
    tail -5 "$log"
    echo "model_test: $name was not rejected with '$finding'"
    verdict "$name" 1
  fi
}

# unzip the kit's Liberty files of the corners used, the releases that the flow reads
for corner in $corners; do
  kit_corner=$(echo "$corner" | tr a-z A-Z)
  for vt in RVT LVT SLVT; do
    for name in AO_${vt}_${kit_corner}_nldm_211120 INVBUF_${vt}_${kit_corner}_nldm_220122 \
        OA_${vt}_${kit_corner}_nldm_211120 SIMPLE_${vt}_${kit_corner}_nldm_211120; do
      zipped=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$name.lib.gz
      [ -e "$zipped" ] || { echo "model_test: FAIL no kit Liberty file $zipped"; exit 1; }
      target=$lib_dir/asap7sc7p5t_$name.lib
      [ -s "$target" ] || gunzip -c "$zipped" > "$target" || { echo "model_test: FAIL cannot unzip $zipped"; exit 1; }
    done
  done
done
echo "model_test: kit Liberty files of $corners in $lib_dir ($(elapsed))"

python3 tests/handoff/wrapper.py pass_through --netlist $design/wou_top.v --module handoff_unit --out "$out/unit.v" \
  || exit 1

# Time the model through the pass-through wrapper, its two files read as the chip reads them.
model_run() {
  local max_lib=$1 min_lib=$2 corner=$3 figures=$4
  env PORT_KIND=model PORT_CORNER=$corner PORT_FIGURES="$figures" PORT_MODEL="$max_lib" PORT_MODEL_MIN="$min_lib" \
    PORT_WRAPPER="$out/unit.v" timeout 300 sta -no_splash -threads 1 -exit tests/handoff/port_timing.tcl \
    > "$figures.log" 2>&1 || { tail -5 "$figures.log"; echo "model_test: no model figures in $figures"; }
}

# model and flat figures at each corner
comparison=()
for corner in $corners; do
  echo "model_test: writing the model at $corner ($(elapsed))"
  env VIEW_CORNER=$corner HANDOFF_TOP_NETLIST=$design/wou_top.v HANDOFF_SLICE_NETLIST=$design/wou_slice.v \
    HANDOFF_TOP_SPEF=$design/wou_top.spef HANDOFF_SLICE_SPEF=$design/wou_slice.spef HANDOFF_SLICE_COUNT=2 \
    SDC_FUNC=$design/wou_top.func.sdc HANDOFF_OUT="$out/views" HANDOFF_WORK="$out/work" \
    timeout 300 sta -no_splash -threads 1 -exit flow/handoff/flat_model.tcl > "$out/flat_model_$corner.log" 2>&1
  status=$?
  grep -E '^(flat_model|slew_tables|min_arcs)' "$out/flat_model_$corner.log" || tail -5 "$out/flat_model_$corner.log"
  [ -s "$out/views/wou_top_${corner}_min.lib" ] || status=1
  verdict "model written at $corner" $status

  env PORT_KIND=flat PORT_CORNER=$corner PORT_FIGURES="$out/flat_$corner.txt" PORT_SLICE_COUNT=2 \
    PORT_SLICE_NETLIST=$design/wou_slice.v PORT_TOP_NETLIST=$design/wou_top.v \
    PORT_SLICE_SPEF=$design/wou_slice.spef PORT_TOP_SPEF=$design/wou_top.spef \
    timeout 300 sta -no_splash -threads 1 -exit tests/handoff/port_timing.tcl > "$out/flat_$corner.log" 2>&1 \
    || { tail -5 "$out/flat_$corner.log"; echo "model_test: no flat figures at $corner"; }
  model_run "$out/views/wou_top_$corner.lib" "$out/views/wou_top_${corner}_min.lib" $corner "$out/model_$corner.txt"
  comparison+=(--corner $corner "$out/flat_$corner.txt" "$out/model_$corner.txt")
done
python3 tests/handoff/compare.py "${comparison[@]}" --tolerance $tolerance --out "$out/model_flat.txt" \
  > "$out/compare.log" 2>&1
status=$?
grep -E '^(FAIL|compare)' "$out/compare.log"
verdict "model against flat" $status

# bad model: the same parts merged without the derate correction
echo "model_test: merging the SS model without the derate correction ($(elapsed))"
parts=()
for slew in $(ls "$out/work/flat_model_ss" | sed -n 's/^slew_\([0-9]*\)\.lib$/\1/p' | sort -n); do
  parts+=("$slew=$out/work/flat_model_ss/slew_$slew.lib")
done
python3 flow/wou_slice/slew_tables.py "$out/bad/uncorrected_ss.lib" "${parts[@]}" \
  && python3 flow/handoff/min_arcs.py "$out/bad/uncorrected_ss.lib" "$out/work/flat_model_ss/arrivals.txt" \
    "$out/bad/uncorrected_ss_min.lib"
model_run "$out/bad/uncorrected_ss.lib" "$out/bad/uncorrected_ss_min.lib" ss "$out/bad/uncorrected_ss.txt"
python3 tests/handoff/compare.py --corner ss "$out/flat_ss.txt" "$out/bad/uncorrected_ss.txt" --tolerance $tolerance \
  --out "$out/bad/uncorrected.txt" > "$out/bad/uncorrected.log" 2>&1
expect_fail "bad model, no derate correction" "$out/bad/uncorrected.log" $? \
  "^FAIL ss: req_data .*setup with derates, .* at req_data\[0\]"

# bad model: the earliest-path file holds the latest paths, as the model did before
bad_min=$out/bad/latest_ss_min.lib
python3 tests/handoff/bad_inputs.py lib_latest_as_min "$out/views/wou_top_ss.lib" "$bad_min"
model_run "$out/views/wou_top_ss.lib" "$bad_min" ss "$out/bad/latest_ss.txt"
python3 tests/handoff/compare.py --corner ss "$out/flat_ss.txt" "$out/bad/latest_ss.txt" --tolerance $tolerance \
  --out "$out/bad/latest.txt" > "$out/bad/latest.log" 2>&1
expect_fail "bad model, latest paths for hold" "$out/bad/latest.log" $? "^FAIL ss: ack_ready hold without derates"

# bad figures: the model's tag_valid setup 20 ps better with derates only
awk '$1 == 1 && $2 == "tag_valid" { $4 += 20 } { print }' "$out/model_ss.txt" > "$out/bad/derated_ss.txt"
python3 tests/handoff/compare.py --corner ss "$out/flat_ss.txt" "$out/bad/derated_ss.txt" --tolerance $tolerance \
  --out "$out/bad/derated.txt" > "$out/bad/derated.log" 2>&1
status=$?
if grep -q "^FAIL .*without derates" "$out/bad/derated.log"; then
  grep "^FAIL" "$out/bad/derated.log"
  echo "model_test: the figures without derates were changed too"
  verdict "bad figures, derated setup moved" 1
else
  expect_fail "bad figures, derated setup moved" "$out/bad/derated.log" $status "^FAIL ss: tag_valid setup with derates"
fi

# bad arrivals: the latest arrival of ack_ready moved by 5 ps, as a derate left in force would
awk '$1 == "ack_ready" && $4 == "rise" { $5 += 5 } { print }' "$out/work/flat_model_ss/arrivals.txt" \
  > "$out/bad/arrivals.txt"
python3 flow/handoff/min_arcs.py "$out/views/wou_top_ss.lib" "$out/bad/arrivals.txt" "$out/bad/arrivals_min.lib" \
  > "$out/bad/arrivals.log" 2>&1
expect_fail "bad arrivals, latest moved" "$out/bad/arrivals.log" $? "rise delay of ack_ready .* the session measured"

# bad model: a combinational arc at an output
sed '0,/timing_type : rising_edge;/s//timing_type : combinational;/' "$out/views/wou_top_ss.lib" > "$out/bad/combinational.lib"
python3 flow/handoff/min_arcs.py "$out/bad/combinational.lib" "$out/work/flat_model_ss/arrivals.txt" \
  "$out/bad/combinational_min.lib" > "$out/bad/combinational.log" 2>&1
expect_fail "bad model, combinational output arc" "$out/bad/combinational.log" $? "has a combinational arc"

echo "model_test: model against flat table in $out/model_flat.txt"
for miss in "${misses[@]}"; do echo "model_test: miss: $miss"; done
echo "$passed passed, $failed failed"
[ $failed = 0 ]
