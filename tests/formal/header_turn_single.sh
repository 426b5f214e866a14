#!/bin/sh
# One-copy proof of the design's facts
set -eu
cd "$(dirname "$0")/../.."

out=$1
here=tests/formal
tasks=${2:-"record_0_base record_0_stream record_0_rank record_0_pool record_0_link record_0_pair
           record_1_base record_1_stream record_1_rank record_1_pool record_1_link record_1_pair
           order timing"}

# read one design slice with the proof models of the macros
echo "formal: proving the design's facts on one copy in $out"
rm -rf "$out"
mkdir -p "$out"
sources="rtl/wou_pkg.sv"
for f in rtl/*.sv; do
  case "$f" in
    rtl/wou_pkg.sv|rtl/wou_top.sv) ;;
    *) sources="$sources $f" ;;
  esac
done
sources="$sources $here/models.v $here/header_turn_single.sv"
yosys -q -l "$out/read.log" -p "read_slang -I$here --top wou_slice_single $sources; proc; flatten; opt_clean; write_json $out/read.json" \
  > /dev/null || { tail -20 "$out/read.log"; echo "formal: FAIL, reading the one-copy harness"; exit 1; }

# move the gated registers to their enables, as in the pair
python3 "$here/twin.py" --top wou_slice_single "$out/read.json" "$out/ungated.json" > "$out/ungate.txt" 2>&1 \
  || { cat "$out/ungate.txt"; echo "formal: FAIL, ungating"; exit 1; }
yosys -q -l "$out/ungate.log" -p "read_json $out/ungated.json; hierarchy -top wou_slice_single; setundef -undriven -anyseq; opt_clean; write_rtlil $out/single.il" \
  > /dev/null || { tail -20 "$out/ungate.log"; echo "formal: FAIL, ungating"; exit 1; }

# prove each task, each stopped after 45 minutes
cp "$here/header_turn_single.sby" "$out/header_turn_single.sby"
start=$(date +%s)
failed=0
for task in $tasks; do
  (cd "$out" && timeout 2700 sby -f header_turn_single.sby "$task" > "sby_$task.log" 2>&1) || true
  status=$(cat "$out/header_turn_single_$task/status" 2> /dev/null || echo "NO RESULT")
  echo "formal: one copy, $task: $status after $(( $(date +%s) - start )) s"
  case "$status" in
    PASS*) ;;
    *)
      failed=1
      grep -E "failed assertion|Assert failed|ERROR" "$out/sby_$task.log" | sed 's/^.*\] /formal:   /' | head -8
      ;;
  esac
done
if [ "$failed" -ne 0 ]; then
  echo "formal: one copy: FAIL"
  exit 1
fi
echo "formal: one copy: PASS"
