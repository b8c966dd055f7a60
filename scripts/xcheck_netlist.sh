#!/bin/bash
# usage: scripts/xcheck_netlist.sh [--work DIR] [--seed N] [--idle CYCLES] [--timeout SECONDS] TOP LANE ASSOC
# TOP is the netlist of daf_top, LANE and ASSOC those of the partitions that it instantiates.
set -u

fail() {
  echo "XCHECK NETLIST FAIL: cannot run: $*"
  exit 2
}

project=$(cd "$(dirname "$0")/.." && pwd)
work=$project/build/checks/xcheck_netlist
seed=1
idle=32
limit=600
netlists=()
while [ $# -gt 0 ]; do
  case $1 in
    --work|--seed|--idle|--timeout)
      [ $# -ge 2 ] || fail "no value after $1"
      case $1 in
        --work) work=$2 ;;
        --seed) seed=$2 ;;
        --idle) idle=$2 ;;
        --timeout) limit=$2 ;;
      esac
      shift 2
      ;;
    -*) fail "unknown option $1" ;;
    *) netlists+=("$1"); shift ;;
  esac
done
for number in "$seed" "$idle" "$limit"; do
  [[ $number =~ ^[0-9]+$ ]] || fail "$number is not a whole number"
done
[ ${#netlists[@]} -eq 3 ] || fail "give the top, lane and association netlists"
for index in 0 1 2; do
  [ -f "${netlists[$index]}" ] || fail "no netlist ${netlists[$index]}"
  netlists[$index]=$(realpath "${netlists[$index]}")
done
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
cd "$project"
for tool in iverilog vvp timeout awk; do
  command -v $tool >/dev/null || fail "$tool not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog

# The time limit covers the whole check, from here to the verdict.
start=$(date +%s)
deadline=$((start + limit))

# MODULE CHECK
modules=(daf_top daf_lane daf_assoc)
for index in 0 1 2; do
  grep -q "^module ${modules[$index]}\b" "${netlists[$index]}" || fail "${netlists[$index]} does not define ${modules[$index]}"
done

# STANDARD CELLS
# Icarus rejects edge-sensitive ifnone paths, and the timing checks only serve SDF annotation, so every
# specify block is dropped. The sequential cells then take their delayed_ inputs from assigns, since those
# wires were driven by the $setuphold checks alone. Flop outputs get 10 ps, so that no capture races a
# deeper branch of the zero-delay clock tree. The _L and _SL libraries are copies with the suffix renamed,
# as their functions are the RVT ones.
models=$work/models
rm -rf "$models"
mkdir -p "$models"
for vt in R L SL; do
  cells=$models/cells_$vt.v
  : >"$cells"
  for kit_file in "$kit"/stdcell/asap7sc7p5t_*_RVT_*.v "$kit"/stdcell/empty.v; do
    [ -f "$kit_file" ] || fail "no cell models in $kit/stdcell"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit_file" | awk -v counts="$models/$(basename "$kit_file" .v)_$vt.count" '
      /^[ \t]*module / { delayed = ""; flop = ($2 ~ /^(DFF|SDF)/) }
      flop && /^[ \t]*buf[ \t]*\(/ { delays += sub(/buf[ \t]*\(/, "buf #(0.01) (") }
      /^[ \t]*wire[ \t]+delayed_/ {
        line = $0
        gsub(/wire|[;,]/, " ", line)
        count = split(line, names, " ")
        for (item = 1; item <= count; item++)
          if (names[item] ~ /^delayed_[A-Za-z0-9]+$/) delayed = delayed " " names[item]
      }
      /^[ \t]*specify/ { skipping = 1; blocks++ }
      skipping { if ($0 ~ /^[ \t]*endspecify/) skipping = 0; next }
      /^[ \t]*endmodule/ {
        count = split(delayed, names, " ")
        for (item = 1; item <= count; item++) {
          printf "\tassign %s = %s;\n", names[item], substr(names[item], 9)
          assigns++
        }
        delayed = ""
      }
      { print }
      END { print blocks + 0, assigns + 0, delays + 0 > counts }' >>"$cells"
  done
  grep -q "specify\|\\\$setuphold" "$cells" && fail "timing block left in $cells"
  grep -q "^module ICGx1_ASAP7_75t_$vt " "$cells" || fail "no ICGx1_ASAP7_75t_$vt in $cells"
done

# Every kit file had timing blocks to drop, and the sequential file had delayed inputs and flop outputs.
for counts in "$models"/asap7sc7p5t_*.count; do
  read -r blocks assigns delays <"$counts"
  [ "$blocks" -gt 0 ] || fail "no specify block found in $(basename "$counts" .count)"
  case $counts in
    *SEQ*)
      [ "$assigns" -gt 0 ] || fail "no delayed input found in $(basename "$counts" .count)"
      [ "$delays" -gt 0 ] || fail "no flop output found in $(basename "$counts" .count)"
      ;;
  esac
done

# MACROS
# The kit's SRAM model ORs write data into the old word and has a specify block, so each run takes the
# same copy as the RTL check.
for size in 256x64 256x128; do
  model=$kit/fakeram_$size.v
  [ -f "$model" ] || fail "no $model"
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' "$model" >"$models/fakeram_$size.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$models/fakeram_$size.v" || fail "write line not found in $model"
  ! grep -q 'specify' "$models/fakeram_$size.v" || fail "specify block left in $models/fakeram_$size.v"
done
sources=(tb/daf_xcheck_netlist_tb.sv "$models"/cells_R.v "$models"/cells_L.v "$models"/cells_SL.v
         "$models"/fakeram_256x64.v "$models"/fakeram_256x128.v rtl/macros/fakeregfile_128x64.sv
         "${netlists[@]}")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "no $file"
done

# CELL INVENTORY
# Every cell that the netlists place must have a model, and a physical cell must have no pins.
awk '/^[ \t]*(module|endmodule|input|output|inout|wire|reg|assign|supply0|supply1)([ \t;(]|$)/ { next }
     match($0, /^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+(\\[^ \t]+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\(/) {
       split($0, words, " ")
       print words[1]
     }' "${netlists[@]}" | sort | uniq -c >"$work/cells_used.txt"
cat "${sources[@]:1}" | sed -n 's/^[ \t]*module[ \t]\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' | sort -u >"$work/cells_defined.txt"
missing=$(awk '{print $2}' "$work/cells_used.txt" | sort | comm -23 - "$work/cells_defined.txt" | tr '\n' ' ')
[ -z "$missing" ] || fail "no model for $missing"
physical=$(grep -hE '^[ \t]*(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+[ \t]' "${netlists[@]}" | grep -vc '( *) *;')
[ "$physical" -eq 0 ] || fail "$physical physical cells with pins"
echo "XCHECK NETLIST $(awk '{sum += $1} END {print sum}' "$work/cells_used.txt") instances of $(wc -l <"$work/cells_used.txt") cells and blocks in the three netlists"

# SCAN PORTS
width=$(sed -n 's/^[ \t]*input[ \t]*\[\([0-9]\+\):0\][ \t]*scan_in[ \t]*;.*/\1/p' "${netlists[0]}")
if [ -n "$width" ]; then
  chains=$((width + 1))
elif grep -q '^[ \t]*input[ \t]\+scan_in[ \t]*;' "${netlists[0]}"; then
  chains=1
else
  fail "no scan_in port in ${netlists[0]}"
fi

# BUILD
rm -f "$work/xcheck.vvp" "$work/run.log"
left=$((deadline - $(date +%s)))
[ $left -gt 0 ] || fail "time-out after $limit s before iverilog"
timeout -k 10 $left iverilog -g2012 -o "$work/xcheck.vvp" -s daf_xcheck_netlist_tb \
  -P daf_xcheck_netlist_tb.SCAN_CHAINS=$chains "${sources[@]}" >"$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out after $limit s in iverilog"
[ $status -eq 0 ] || fail "iverilog, see $work/build.log: $(head -5 "$work/build.log")"

# A port of the wrong width is only a warning in Icarus, and it means that a model does not fit its cell.
if grep -q 'warning: Port .* expects' "$work/build.log"; then
  fail "port width mismatch, see $work/build.log: $(grep -m 3 'warning: Port' "$work/build.log")"
fi
built=$(date +%s)
echo "XCHECK NETLIST built in $((built - start)) s, $chains scan chains"

# RUN
left=$((deadline - built))
[ $left -gt 0 ] || fail "time-out after $limit s before vvp"
timeout -k 10 $left vvp -n "$work/xcheck.vvp" "+seed=$seed" "+idle=$idle" >"$work/run.log" 2>&1
status=$?

# The compiled design takes about 250 MB, and every run builds it anew.
rm -f "$work/xcheck.vvp"
grep '^XCHECK' "$work/run.log"
echo "XCHECK NETLIST build and run $(( $(date +%s) - start )) s (run $(( $(date +%s) - built )) s)"

[ $status -eq 124 ] && fail "time-out after $limit s in vvp"
[ $status -eq 0 ] || fail "vvp exit status $status, see $work/run.log"
if grep -q '^XCHECK NETLIST FAIL' "$work/run.log"; then
  exit 1
fi
grep -q '^XCHECK NETLIST PASS' "$work/run.log" || fail "no verdict in $work/run.log"
exit 0
