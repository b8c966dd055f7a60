#!/bin/bash
# usage: scripts/xcheck.sh [FILE...]
# Each FILE replaces the file of the same name in rtl/ for this run.
set -u
cd "$(dirname "$0")/.."
work=${XCHECK_WORK:-build/checks/xcheck}
seed=${XCHECK_SEED:-1}
mkdir -p "$work"

fail() {
  echo "XCHECK FAIL: cannot run: $*"
  exit 2
}

# SRAM MODELS
# The kit's model ORs write data into the old word, and Icarus rejects its specify block, so each run
# takes a copy that writes the word and has no timing placeholders.
for size in 256x64 256x128; do
  model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/fakeram_$size.v
  [ -f "$model" ] || fail "no $model"
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' "$model" >"$work/fakeram_$size.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_$size.v" || fail "write line not found in $model"
  ! grep -q 'specify' "$work/fakeram_$size.v" || fail "specify block left in $work/fakeram_$size.v"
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
  echo "XCHECK using $replacement for rtl/$name"
done
sources+=(rtl/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv "$work/fakeram_256x64.v"
          "$work/fakeram_256x128.v" tb/daf_xcheck_tb.sv)

# BUILD AND RUN
# Icarus skips the concurrent assertions (-gsupported-assertions). They are checked in the Verilator
# bench, and this run is about unknown values only.
start=$(date +%s)
rm -f "$work/xcheck.vvp" "$work/run.log"
iverilog -g2012 -gsupported-assertions -o "$work/xcheck.vvp" -s daf_xcheck_tb "${sources[@]}" \
  >"$work/build.log" 2>&1 || fail "iverilog, see $work/build.log: $(grep -v 'constant selects' "$work/build.log" | head -5)"
timeout 600 vvp -n "$work/xcheck.vvp" "+seed=$seed" >"$work/run.log" 2>&1
status=$?
cat "$work/run.log"
echo "XCHECK build and run $(( $(date +%s) - start )) s"

[ $status -eq 124 ] && fail "time-out after 600 s"
[ $status -eq 0 ] || fail "vvp exit status $status"
if grep -q '^XCHECK FAIL' "$work/run.log"; then
  exit 1
fi
grep -q '^XCHECK PASS' "$work/run.log" || fail "no verdict in $work/run.log"
