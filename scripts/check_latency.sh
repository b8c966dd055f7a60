#!/bin/bash
# usage: [LATENCY_RUNS="workload auction"] scripts/check_latency.sh [FILE...]
# Each FILE replaces the file of the same name in rtl/ for this run.
set -u
cd "$(dirname "$0")/.."
work=${LATENCY_WORK:-build/latency}
limit=10
mkdir -p "$work"

fail() {
  echo "LATENCY FAIL: cannot measure: $*"
  exit 2
}

# SRAM MODELS
# The kit's model ORs write data into the old word, so each run takes a copy that writes the word.
for size in 256x64 256x128; do
  model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/fakeram_$size.v
  [ -f "$model" ] || fail "no $model"
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$model" >"$work/fakeram_$size.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_$size.v" || fail "write line not found in $model"
done

# SOURCES
sources=(rtl/daf_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/daf_pkg.sv ] || sources+=("$file")
done
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "no $replacement"
  name=$(basename "$replacement")
  [ -f "rtl/$name" ] || fail "$name is not an RTL file"
  for index in "${!sources[@]}"; do
    [ "$(basename "${sources[$index]}")" = "$name" ] && sources[$index]=$replacement
  done
  echo "LATENCY using $replacement for rtl/$name"
done
sources+=(rtl/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv "$work/fakeram_256x64.v"
          "$work/fakeram_256x128.v" tb/daf_tb_ahb.sv tb/daf_tb_monitor.sv tb/daf_tb.sv tb/daf_tb_latency.sv)

# BUILD
start=$(date +%s)
rm -rf "$work/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --build-jobs 2 --top-module daf_tb \
  -Mdir "$work/obj" "${sources[@]}" >"$work/build.log" 2>&1 \
  || fail "verilator, see $work/build.log: $(grep -m 5 '%Error' "$work/build.log")"
[ -x "$work/obj/Vdaf_tb" ] || fail "no $work/obj/Vdaf_tb"

# RUNS
# Two runs at once, one thread each.
read -r -a runs <<<"${LATENCY_RUNS:-workload auction}"
for run in "${runs[@]}"; do
  timeout 600 "$work/obj/Vdaf_tb" "+test=$run" +period_ns=1.0718 >"$work/$run.log" 2>&1 &
  echo $! >"$work/$run.pid"
done
for run in "${runs[@]}"; do
  wait "$(cat "$work/$run.pid")"
  echo $? >"$work/$run.status"
  rm -f "$work/$run.pid"
done
echo "LATENCY build and runs $(( $(date +%s) - start )) s"

# RESULTS
worst=-1
free_worst=-1
queries=0
free_queries=0
faults=0
printf '%-10s %8s %8s %6s %6s %16s %6s %6s %6s\n' run queries rebids worst mean contention-free worst scans worst
for run in "${runs[@]}"; do
  log=$work/$run.log
  status=$(cat "$work/$run.status")
  [ "$status" -eq 124 ] && fail "$run: time-out after 600 s"
  [ "$status" -eq 0 ] || fail "$run: exit status $status, see $log"
  ! grep -q -e 'BENCH FAIL' -e '%Error' "$log" || fail "$run: $(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log")"
  grep -q '^BENCH PASS' "$log" || fail "$run: no BENCH PASS in $log"
  result=$(grep -m 1 '^LATENCY RESULT ' "$log")
  result2=$(grep -m 1 '^LATENCY RESULT2 ' "$log")
  [ -n "$result" ] && [ -n "$result2" ] || fail "$run: no LATENCY RESULT lines in $log"
  field() { echo "$result $result2" | tr ' ' '\n' | sed -n "s/^$1=//p"; }
  run_queries=$(field queries)
  run_worst=$(field worst)
  run_free=$(field contention_free)
  run_free_worst=$(field contention_free_worst)
  run_faults=$(field faults)
  [ "$run_queries" -gt 0 ] || fail "$run: no query measured"
  printf '%-10s %8s %8s %6s %6s %16s %6s %6s %6s\n' "$run" "$run_queries" "$(field rebid_queries)" "$run_worst" \
    "$(field mean)" "$run_free" "$run_free_worst" "$(field scans)" "$(field scan_worst)"
  grep '^LATENCY histogram' "$log" | sed "s/^LATENCY/$run/"
  grep '^LATENCY FAIL' "$log"
  queries=$(( queries + run_queries ))
  free_queries=$(( free_queries + run_free ))
  faults=$(( faults + run_faults ))
  [ "$run_worst" -gt "$worst" ] && worst=$run_worst
  [ "$run_free_worst" -gt "$free_worst" ] && free_worst=$run_free_worst
done

echo "FIGURE query_latency_cycles $worst"
if [ "$free_queries" -gt 0 ]; then
  echo "FIGURE query_latency_contention_free_cycles $free_worst"
else
  echo "no query free of contention was seen"
fi

# VERDICT
if [ "$faults" -gt 0 ]; then
  echo "LATENCY FAIL: $faults candidate sets not held whole or out of order"
  exit 1
fi
if [ "$worst" -gt "$limit" ]; then
  echo "LATENCY FAIL: worst query latency $worst cycles, above $limit (contention-free $free_worst)"
  exit 1
fi
echo "LATENCY PASS: $queries queries, worst $worst cycles, contention-free $free_worst, limit $limit"
