#!/bin/bash
# usage: [FRAMES_RUN=frames] [FRAMES_CASES=tests/cases] scripts/check_frames.sh
set -u
cd "$(dirname "$0")/.."
work=${FRAMES_WORK:-build/frames}
run=${FRAMES_RUN:-frames}
cases=${FRAMES_CASES:-tests/cases}
limit=4096
mkdir -p "$work"

fail() {
  echo "FRAMES FAIL: cannot measure: $*"
  exit 2
}

# The frames run plays five cases in turn, and every one must be present and played.
chain=$run
[ "$run" = frames ] && chain="frames frames_spread frames_sorted frames_tail frames_dense"
for name in $chain; do
  [ -f "$cases/$name.meta.hex" ] || fail "no $cases/$name.meta.hex"
done

# SRAM MODELS
# The kit's model ORs write data into the old word, so each run takes a copy that writes the word.
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for size in 256x64 256x128; do
  model=$FLOW_HOME/platforms/asap7/verilog/fakeram_$size.v
  [ -f "$model" ] || fail "no $model"
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$model" >"$work/fakeram_$size.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_$size.v" || fail "write line not found in $model"
done

# BUILD
sources=(rtl/daf_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/daf_pkg.sv ] || sources+=("$file")
done
sources+=(rtl/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv "$work/fakeram_256x64.v"
          "$work/fakeram_256x128.v" tb/daf_tb_ahb.sv tb/daf_tb_monitor.sv tb/daf_tb.sv)
start=$(date +%s)
rm -rf "$work/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --build-jobs 2 --top-module daf_tb \
  -Mdir "$work/obj" "${sources[@]}" >"$work/build.log" 2>&1 \
  || fail "verilator, see $work/build.log: $(grep -m 5 '%Error' "$work/build.log")"
[ -x "$work/obj/Vdaf_tb" ] || fail "no $work/obj/Vdaf_tb"
built=$(date +%s)

# RUN
log=$work/$run.log
timeout 600 "$work/obj/Vdaf_tb" "+test=$run" "+cases=$cases" +period_ns=1.0718 >"$log" 2>&1
status=$?
echo "FRAMES build $(( built - start )) s, run $(( $(date +%s) - built )) s"
[ "$status" -eq 124 ] && fail "$run: time-out after 600 s"
[ "$status" -eq 0 ] || fail "$run: exit status $status, see $log"
grep -q '%Error' "$log" && fail "$run: $(grep -m 1 '%Error' "$log")"

# RESULTS
grep -E '^frame [0-9]+: ' "$log"
figure=$(sed -n 's/^FIGURE frame_cycles \([0-9][0-9]*\)$/\1/p' "$log")
if [ -z "$figure" ] && grep -q 'BENCH FAIL' "$log"; then
  echo "FRAMES FAIL: $(grep -m 1 'BENCH FAIL' "$log")"
  exit 1
fi
[ -n "$figure" ] || fail "$run: no FIGURE frame_cycles line in $log"
for name in $chain; do
  grep -q "^case $name: [0-9]* beats, " "$log" || fail "$run: case $name was not played"
done
frames=$(grep -c -E '^frame [0-9]+: [0-9]+ cycles, STS_CYCLES [0-9]+, rebid queries [0-9]+' "$log")
lists=$(sed -n 's/^case [a-z_]*: [0-9]* beats, \([0-9]*\) lists,.*/\1/p' "$log" \
  | awk '{ total += $1 } END { print total }')
[ "$frames" -gt 0 ] && [ "$frames" = "$lists" ] || fail "$run: $frames frame lines for ${lists:-no} lists"
echo "FIGURE frame_cycles $figure"

# VERDICT
failures=$(grep 'BENCH FAIL' "$log" | grep -v "frame_cycles $figure above $limit")
if [ -n "$failures" ]; then
  echo "FRAMES FAIL: $(echo "$failures" | head -n 1)"
  exit 1
fi
if [ "$figure" -gt "$limit" ]; then
  echo "FRAMES FAIL: largest frame $figure cycles, above $limit"
  exit 1
fi
grep -q '^BENCH PASS' "$log" || fail "$run: no BENCH PASS in $log"
echo "FRAMES PASS: $frames frames, largest $figure cycles, limit $limit"
