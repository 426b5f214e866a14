#!/bin/sh
# Equivalence proof of a slice mutant
set -eu
cd "$(dirname "$0")/../.."

bounded=no
if [ "${1:-}" = --bounded ]; then
  bounded=yes
  shift
fi
mutant=${1:-}
out=${FORMAL_BUILD:-build/formal}/$mutant
here=tests/formal

# mutated module, the line to change, its replacement, what may differ, the
# tasks to run and the time limit of each
tasks="stream_state drain_tracker counter_bank rest"
defines=""
port_parameter=""
limit=""
single=""
case "$mutant" in
  ready_gate)
    module=wou_input_buffer
    line="(ready_q & (!beat_valid"
    change="(1'b1 & (!beat_valid"
    relation=ready_gate.svh
    differ="u_input_buffer.beat_payload u_input_buffer.beat_second u_input_buffer.beat_data
            u_stream_state.tag_data u_counter_bank.entry_key u_counter_bank.entry_value
            u_counter_bank.written_key u_counter_bank.written_value
            u_staging.first_beat u_staging.second_beat u_staging.header_data"
    ;;
  pending_stream)
    module=wou_drain_tracker
    line="(pending_blocks & (pending_stream == STREAM_BITS'(s)))"
    change="(pending_blocks & ((pending_stream == STREAM_BITS'(s)) ^ (s == 11)))"
    relation=none
    differ=""
    ;;
  tail_link)
    # The mutant sits in one slot of one port, so the mutated module takes
    # the port number from the slice. The pair takes the slot record of the
    # port, which a one-copy harness proves first.
    module=wou_stream_state
    line="(flag_accept & !list_empty & (request_tail"
    change="((flag_accept | (PORT == 1 && x == 9)) & !list_empty & (request_tail"
    port_parameter=PORT
    relation=stale_link.svh
    differ="g_port[[]1].u_stream_state.g_link[[]9].next_slot g_port[[]1].u_stream_state.g_stream[[]*].head
            u_release.staged_sideband u_release.buffer_sideband u_release.out_data"
    defines="-DWOU_LINK_PORT=1 -DWOU_LINK_SLOT=9 -I$here"
    single="record_1_base record_1_stream record_1_rank record_1_pool record_1_link record_1_pair order"
    tasks="stream_state drain_tracker counter_bank relation remainder"
    limit=2700
    ;;
  link_reset)
    # The top's survivor skips the reset load of one link, slot 36 of
    # port 0 in u_slice_3.
    module=wou_stream_state
    line="!reset_n_q | (flag_accept & !list_empty & (request_tail"
    change="(!reset_n_q & !(PORT == 0 && x == 36)) | (flag_accept & !list_empty & (request_tail"
    port_parameter=PORT
    relation=stale_link.svh
    differ="g_port[[]0].u_stream_state.g_link[[]36].next_slot g_port[[]0].u_stream_state.g_stream[[]*].head
            u_release.staged_sideband u_release.buffer_sideband u_release.out_data"
    defines="-DWOU_LINK_PORT=0 -DWOU_LINK_SLOT=36 -I$here"
    single="record_0_base record_0_stream record_0_rank record_0_pool record_0_link record_0_pair order"
    tasks="stream_state drain_tracker counter_bank relation remainder"
    limit=2700
    ;;
  header_turn)
    # The mutant moves header writes, so only the reads of the header
    # memory are compared. The pair takes facts of the design that a
    # one-copy harness proves first.
    module=wou_release
    line="header_turn <= !header_port;"
    change="header_turn <= !1'b0;"
    relation=header_turn.svh
    differ="u_release.header_turn u_staging.header_pending"
    defines="-DWOU_HEADER_WRITES_MOVE -I$here"
    limit=2700
    if [ "$bounded" = no ]; then
      sh "$here/header_turn_single.sh" "$out.single" || { echo "formal: FAIL"; exit 1; }
    else
      defines="$defines -DWOU_HEADER_FACTS_CHECKED"
    fi
    ;;
  last_write)
    # The last-write register of port 0's counter bank reads as valid in
    # every cycle.
    module=wou_counter_bank
    line="assign match_written = written_valid & (written_key == update_key);"
    change="assign match_written = (written_valid | PORT == 0) & (written_key == update_key);"
    port_parameter=PORT
    relation=last_write.svh
    differ=""
    limit=2700
    ;;
  *)
    echo "usage: $0 [--bounded] ready_gate | tail_link | link_reset | header_turn | last_write | pending_stream"
    exit 2
    ;;
esac
if [ "$bounded" = yes ]; then
  tasks=bounded
fi

# prove the slot record on one copy, or check it in a bounded run
if [ -n "$single" ]; then
  if [ "$bounded" = no ]; then
    sh "$here/header_turn_single.sh" "$out.single" "$single" || { echo "formal: FAIL"; exit 1; }
  else
    defines="$defines -DWOU_SLOT_FACTS_CHECKED"
  fi
fi

# copy the mutated module and a slice that uses it
echo "formal: $mutant, mutating $module in $out"
rm -rf "$out"
mkdir -p "$out/mutant"
MODULE=$module LINE=$line CHANGE=$change PARAMETER=$port_parameter python3 - "rtl/$module.sv" "$out/mutant/${module}_mutant.sv" <<'PATCH' || exit 1
import os, sys
text = open(sys.argv[1]).read()
if text.count(os.environ["LINE"]) != 1:
    sys.exit("formal: FAIL, the mutant does not apply to %s" % sys.argv[1])
text = text.replace(os.environ["LINE"], os.environ["CHANGE"])
head = "module %s\n  import wou_pkg::*;\n" % os.environ["MODULE"]
if os.environ["PARAMETER"]:
    if text.count(head) != 1:
        sys.exit("formal: FAIL, no header to take the port number in %s" % sys.argv[1])
    text = text.replace(head, head + "#(parameter int %s = 0)\n" % os.environ["PARAMETER"])
text = text.replace("module %s\n" % os.environ["MODULE"], "module %s_mutant\n" % os.environ["MODULE"], 1)
open(sys.argv[2], "w").write(text)
PATCH
# pass the slice's port number where the mutant needs it
instance="${module}_mutant"
if [ -n "$port_parameter" ]; then
  instance="$instance #(.$port_parameter(p))"
fi
sed "s/^module wou_slice\$/module wou_slice_mutant/; s/^\( *\)$module u_/\1$instance u_/" rtl/wou_slice.sv \
  > "$out/mutant/wou_slice_mutant.sv"
if ! grep -qF "$instance u_" "$out/mutant/wou_slice_mutant.sv"; then
  echo "formal: FAIL, the slice does not use $module"
  exit 1
fi
if [ "$relation" = none ]; then
  : > "$out/relation.svh"
else
  cp "$here/$relation" "$out/relation.svh"
fi

# read both slices with the proof models of the macros
echo "formal: reading the design and the mutant"
sources="rtl/wou_pkg.sv"
for f in rtl/*.sv; do
  case "$f" in
    rtl/wou_pkg.sv|rtl/wou_top.sv) ;;
    *) sources="$sources $f" ;;
  esac
done
sources="$sources $out/mutant/${module}_mutant.sv $out/mutant/wou_slice_mutant.sv $here/models.v $here/slice_pair.sv"
yosys -q -l "$out/read.log" -p "read_slang $defines -I$out --top wou_slice_pair $sources; proc; flatten; opt_clean; write_json $out/read.json" \
  > /dev/null || { tail -20 "$out/read.log"; echo "formal: FAIL, reading"; exit 1; }

# pair the registers of the two copies, with the brackets of the names unexpanded
args=""
set -f
for name in $differ; do
  args="$args --differ $name"
done
# shellcheck disable=SC2086
python3 "$here/twin.py" --top wou_slice_pair $args "$out/read.json" "$out/twin.json" > "$out/twin.txt" 2>&1 \
  || { cat "$out/twin.txt"; echo "formal: FAIL, pairing"; exit 1; }
set +f
sed 's/^/formal: /' "$out/twin.txt"
yosys -q -l "$out/twin.log" -p "read_json $out/twin.json; hierarchy -top wou_slice_pair; setundef -undriven -anyseq; opt_clean; write_rtlil $out/pair.il" \
  > /dev/null || { tail -20 "$out/twin.log"; echo "formal: FAIL, pairing"; exit 1; }

# prove each group of assertions
echo "formal: proving with SymbiYosys"
cp "$here/equiv.sby" "$out/equiv.sby"
start=$(date +%s)
failed=0
for task in $tasks; do
  if [ -n "$limit" ]; then
    (cd "$out" && timeout "$limit" sby -f equiv.sby "$task" > "sby_$task.log" 2>&1) || true
  else
    (cd "$out" && sby -f equiv.sby "$task" > "sby_$task.log" 2>&1) || true
  fi
  status=$(cat "$out/equiv_$task/status" 2> /dev/null || echo "NO RESULT")
  echo "formal: $mutant, $task: $status after $(( $(date +%s) - start )) s"
  case "$status" in
    PASS*) ;;
    *)
      failed=1
      grep -E "failed assertion|Assert failed|ERROR" "$out/sby_$task.log" | sed 's/^.*\] /formal:   /' | head -8
      ;;
  esac
done
if [ "$failed" -ne 0 ]; then
  echo "formal: FAIL"
  exit 1
fi
if [ "$tasks" = bounded ]; then
  echo "formal: BOUNDED PASS, no difference within $(sed -n 's/^bounded: depth //p' "$here/equiv.sby") cycles, which is no proof"
else
  echo "formal: PASS"
fi
