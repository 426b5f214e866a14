#!/usr/bin/env bash
# Scan shift flush on a placed netlist
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--self-test] wou_slice|wou_top [netlist.v ...]"
  exit 2
}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
level=${1:-}
[ -n "$level" ] || usage
shift
case $level in
  wou_slice) children=() ;;
  wou_top) children=(wou_slice) ;;
  *) usage ;;
esac

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
NLDM=$FLOW_HOME/platforms/asap7/lib/NLDM
SEED=${SCAN_SEED:-1}
scratch=build/scan_flush
out=$scratch/$level
mkdir -p "$out"
start=$(date +%s)

fail() {
  echo "scan_flush: FAIL $*"
  exit 1
}

elapsed() {
  echo "$(( $(date +%s) - start )) s"
}

# check the tools
for tool in verilator yosys python3 make c++ timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on the path"
done

# write the placed netlists unless they are given
netlists=("$@")
if [ ${#netlists[@]} -eq 0 ]; then
  command -v openroad > /dev/null || fail "openroad is not on the path"
  for design in "$level" "${children[@]}"; do
    db=build/$design/place.odb
    [ -f "$db" ] || fail "no placed database $db"
    # Copy the database first, because a placement run can rewrite it while the netlist is written.
    cp "$db" "$out/$design.place.odb"
    echo "scan_flush: writing $out/$design.v from $db ($(date -r "$db" '+%F %T'))"
    if ! SCAN_DB=$out/$design.place.odb SCAN_NETLIST=$out/$design.v \
        timeout 300 openroad -exit -no_init -threads 4 tests/scan/write_netlist.tcl > "$out/$design.netlist.log" 2>&1; then
      tail -20 "$out/$design.netlist.log"
      fail "could not write the netlist of $design"
    fi
    netlists+=("$out/$design.v")
  done
fi
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "missing netlist $netlist"
done

# unzip the SS Liberty files the models come from
mkdir -p "$scratch/lib"
libs=()
for vt in RVT LVT SLVT; do
  for name in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
      SIMPLE_${vt}_SS_nldm_211120 SEQ_${vt}_SS_nldm_220123; do
    lib=$scratch/lib/asap7sc7p5t_$name.lib
    if [ ! -s "$lib" ]; then
      if [ -f "$NLDM/asap7sc7p5t_$name.lib.gz" ]; then
        gunzip -c "$NLDM/asap7sc7p5t_$name.lib.gz" > "$lib.tmp" && mv "$lib.tmp" "$lib"
      elif [ -f "$NLDM/asap7sc7p5t_$name.lib" ]; then
        cp "$NLDM/asap7sc7p5t_$name.lib" "$lib"
      else
        fail "no Liberty file asap7sc7p5t_$name in $NLDM"
      fi
    fi
    libs+=("$lib")
  done
done

# build the cell models from Liberty
# The clock gates have only a state table in Liberty, so yosys leaves them out and
# tests/scan holds their model.
echo "scan_flush: reading cell functions from ${#libs[@]} Liberty files"
{
  for lib in "${libs[@]}"; do
    echo "read_liberty -ignore_miss_func $lib"
  done
  echo "write_verilog -noattr $out/cells.v"
} > "$out/cells.ys"
yosys -q -l "$out/cells.log" -s "$out/cells.ys" > /dev/null 2>&1 || fail "yosys could not read the Liberty files, log $out/cells.log"
# The clock tree uses the gates in every threshold flavour, which share one model.
for flavour in L SL; do
  sed "s/_ASAP7_75t_R /_ASAP7_75t_$flavour /" tests/scan/clock_gates.v > "$out/clock_gates_$flavour.v"
done
models=("$out/cells.v" tests/scan/clock_gates.v "$out/clock_gates_L.v" "$out/clock_gates_SL.v"
  tb/models/fakeram7_64x256.v tb/models/fakeram7_128x64.v tb/models/fakeregfile_128x64.v)
for model in "${models[@]}"; do
  [ -s "$model" ] || fail "missing model $model"
done

verilator_flags=(-Wno-fatal -Wno-lint -Wno-style --x-initial unique)
make_flags=(OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1)

# verilate each hardened block once as a library
# The slices go in as libraries, since verilating eight of them inline takes
# over two minutes; each library builds while the next level is verilated.
build_children() {
  local dir=$1
  shift
  local child
  child_libs=()
  child_jobs=()
  for child in "${children[@]}"; do
    echo "scan_flush: verilating $child as a library ($(elapsed))"
    if ! timeout 600 verilator --cc --lib-create "$child" --top-module "$child" "${verilator_flags[@]}" \
        -Mdir "$dir/$child" "${models[@]}" "$@" > "$dir/$child.verilate.log" 2>&1; then
      tail -20 "$dir/$child.verilate.log"
      fail "verilator could not read $child"
    fi
    timeout 900 make -C "$dir/$child" -f "V$child.mk" -j 3 "${make_flags[@]}" > "$dir/$child.make.log" 2>&1 &
    child_jobs+=($!)
    child_libs+=("$dir/$child/$child.sv" "$PWD/$dir/$child/lib$child.a")
  done
}

# wait for the libraries to finish
wait_children() {
  local dir=$1
  local index
  for index in "${!child_jobs[@]}"; do
    if ! wait "${child_jobs[$index]}"; then
      tail -20 "$dir/${children[$index]}.make.log"
      fail "the ${children[$index]} library did not build"
    fi
  done
  child_jobs=()
}

# trace, build and run one netlist set; leaves the verdict in $dir/report.txt
flush() {
  local dir=$1
  shift
  local own=()
  local netlist
  mkdir -p "$dir"
  for netlist in "$@"; do
    if grep -q "^module $level\b" "$netlist"; then
      own+=("$netlist")
    fi
  done
  [ ${#own[@]} -eq 1 ] || fail "expected one netlist with module $level, found ${#own[@]}"

  echo "scan_flush: tracing the chains of $level ($(elapsed))"
  if ! python3 tests/scan/scan_chains.py trace --level "$level" --out "$dir" \
      --models "${models[@]}" --netlists "$@" > "$dir/trace.log" 2>&1; then
    cat "$dir/trace.log"
    fail "could not trace the chains"
  fi
  cat "$dir/trace.log"

  echo "scan_flush: verilating $level ($(elapsed))"
  if ! timeout 600 verilator --cc --exe --main --timing --timescale 1ns/1ps "${verilator_flags[@]}" \
      --top-module scan_flush_tb -Mdir "$dir/obj" -I"$dir" "${models[@]}" "${child_libs[@]}" "${own[@]}" \
      tests/scan/scan_flush_tb.sv > "$dir/verilate.log" 2>&1; then
    tail -20 "$dir/verilate.log"
    fail "verilator could not read $level"
  fi
  wait_children "$dir"
  echo "scan_flush: compiling ($(elapsed))"
  if ! timeout 900 make -C "$dir/obj" -f Vscan_flush_tb.mk -j 4 "${make_flags[@]}" > "$dir/make.log" 2>&1; then
    tail -20 "$dir/make.log"
    fail "the simulation did not build"
  fi

  echo "scan_flush: shifting with scan_en high, seed $SEED ($(elapsed))"
  timeout 300 "$dir/obj/Vscan_flush_tb" +chains="$dir/expect.txt" +verilator+seed+"$SEED" \
    +verilator+rand+reset+2 > "$dir/sim.log" 2>&1
  python3 tests/scan/scan_chains.py report --chains "$dir/chains.tsv" --coverage "$dir/coverage.txt" \
    --sim "$dir/sim.log" > "$dir/report.txt"
}

# flush the netlist
child_netlists=()
for netlist in "${netlists[@]}"; do
  grep -q "^module $level\b" "$netlist" || child_netlists+=("$netlist")
done
build_children "$out" "${child_netlists[@]}"
flush "$out" "${netlists[@]}"
cat "$out/report.txt"
if grep -q " FAIL" "$out/report.txt" || ! grep -q ", 0 failures$" "$out/report.txt"; then
  fail "$level, log $out/sim.log ($(elapsed))"
fi
echo "scan_flush: $level passed ($(elapsed))"

# Show that the check fails on three broken copies of this level's own netlist. Each copy is
# also shifted against the good chain table, to show that the shift alone sees the fault. The
# block libraries built above are reused.
if [ $self_test -eq 1 ]; then
  own_netlist=
  for netlist in "${netlists[@]}"; do
    grep -q "^module $level\b" "$netlist" && own_netlist=$netlist
  done
  for case in "si_moved:starts at scan_in" "flops_swapped:scan flops on no chain" "se_low:bits wrong"; do
    fault=${case%%:*}
    expected=${case#*:}
    dir=$out/$fault
    mkdir -p "$dir"
    echo "scan_flush: self-test $fault ($(elapsed))"
    python3 tests/scan/scan_chains.py mutate --level "$level" --fault "$fault" --flops "$out/chain_flops.tsv" \
      --netlist "$own_netlist" --out "$dir/$level.v" --models "${models[@]}" || fail "could not plant $fault"
    if cmp -s "$own_netlist" "$dir/$level.v"; then
      fail "self-test could not plant $fault"
    fi
    chain=$(cat "$dir/$level.v.chain")
    flush "$dir" "$dir/$level.v" "${child_netlists[@]}"
    if grep -q ", 0 failures$" "$dir/report.txt"; then
      cat "$dir/report.txt"
      fail "the check passed the netlist with $fault"
    fi
    if ! grep -q "$expected" "$dir/report.txt"; then
      cat "$dir/report.txt"
      fail "$fault failed without the expected finding '$expected'"
    fi
    echo "scan_flush: $fault rejected:"
    grep "FAIL" "$dir/report.txt" | sed 's/^/  /'

    # shift the broken copy against the good chain table
    timeout 300 "$dir/obj/Vscan_flush_tb" +chains="$out/expect.txt" +verilator+seed+"$SEED" \
      +verilator+rand+reset+2 > "$dir/sim_good_table.log" 2>&1
    line=$(grep "^CHAIN $chain " "$dir/sim_good_table.log")
    if ! grep -q "^FLUSH DONE" "$dir/sim_good_table.log" || [ -z "$line" ] || echo "$line" | grep -q "mismatches 0 "; then
      fail "$fault: the shift against the good chain table saw nothing on chain $chain"
    fi
    echo "  against the good chain table: $line"
  done
  echo "scan_flush: self-test failed as it should on all three faults ($(elapsed))"
fi
echo "scan_flush: PASS $level ($(elapsed))"
