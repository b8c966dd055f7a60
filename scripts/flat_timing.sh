#!/bin/bash
# usage: scripts/flat_timing.sh [--top DIR] [--lane DIR] [--assoc DIR] [--out DIR] [--threads N]
#          [--session-threads N] [--timeout SECONDS] [--modes "func shift"] [--corners "SS FF"] [--report-only]
# Each DIR is a level's sign-off output folder. With --report-only (or FLAT_TIMING_REPORT_ONLY=1)
# violations exit 0, and a run that cannot judge still fails.
set -u
cd "$(dirname "$0")/.."
root=$PWD
top=build/signoff/daf_top
lane=build/signoff/daf_lane
assoc=build/signoff/daf_assoc
out=build/flat_timing
threads=4
session_threads=1
timeout_seconds=${FLAT_TIMING_TIMEOUT:-7200}
modes="func shift"
corners="SS FF"
report_only=${FLAT_TIMING_REPORT_ONLY:-0}

fail() {
  echo "FLAT TIMING FAIL: cannot run: $*"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    --assoc) assoc=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --session-threads) session_threads=$2; shift 2 ;;
    --timeout) timeout_seconds=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --report-only) report_only=1; shift ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ "$session_threads" -ge 1 ] && [ "$session_threads" -le 2 ] || fail "--session-threads must be 1 or 2"
[ "$threads" -ge 1 ] || fail "--threads must be at least 1"
out=$(realpath -m "$out")

# INPUTS
# Corners are sign-off's names. The kit's cell lists come from the Makefile by role.
declare -A role=([SS]=slow [TT]=typical [FF]=fast)
macro_liberty=""
for macro in fakeram_256x64 fakeram_256x128 fakeregfile_128x64; do
  macro_liberty+=" ${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM/$macro.lib"
done
missing=()
for level in "$top" "$lane" "$assoc"; do
  [ -f "$level/layout/final.v" ] || missing+=("$level/layout/final.v")
  for corner in $corners; do
    [ -f "$level/parasitics/$corner.spef" ] || missing+=("$level/parasitics/$corner.spef")
  done
done
for mode in $modes; do
  [ -f "sdc/daf_top_$mode.sdc" ] || missing+=("sdc/daf_top_$mode.sdc")
  # The top's port budgets count from the reference pins that its sign-off chose.
  for corner in $corners; do
    [ -f "$top/timing/$mode/$corner/effective.sdc" ] || missing+=("$top/timing/$mode/$corner/effective.sdc")
  done
done
for corner in $corners; do
  [ -n "${role[$corner]:-}" ] || fail "unknown corner $corner"
  list=LIBERTY_${role[$corner]}
  [ -n "${!list:-}" ] || fail "$list is not set (run through make)"
  for lib in ${!list} $macro_liberty; do
    [ -f "$lib" ] || missing+=("$lib")
  done
done
if [ ${#missing[@]} -gt 0 ]; then
  printf 'missing %s\n' "${missing[@]}"
  fail "${#missing[@]} input files missing"
fi

# CLOCK GATE ARCS
# The kit's clock gates condition their falling CLK to GCLK arc on (ENA) + (!ENA * SE). Where
# scan_en holds that true (shift), the timer drops the unconditioned rising arc and every gated
# register loses its clock. The sessions read copies of the SEQ files without that condition.
mkdir -p "$out/liberty"
declare -A liberty
for corner in $corners; do
  list=LIBERTY_${role[$corner]}
  for lib in ${!list}; do
    if [[ $(basename "$lib") == *_SEQ_* ]]; then
      copy=$out/liberty/$(basename "$lib")
      perl -0pe '$count += s/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g; END { exit($count == 0) }' \
        "$lib" >"$copy" || fail "no clock gate arc to mend in $lib"
      lib=$copy
    fi
    liberty[$corner]+="$lib "
  done
  liberty[$corner]+=$macro_liberty
done

# SESSIONS
# One session for each mode and corner, so that one corner is loaded at a time, and as many at
# once as the threads allow.
session() {
  local mode=$1 corner=$2
  local work=$out/$mode/$corner
  rm -rf "$work"
  mkdir -p "$work"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_ROLE=${role[$corner]} FLAT_WORK=$work FLAT_ROOT=$root \
    FLAT_THREADS=$session_threads FLAT_LIBERTY="${liberty[$corner]}" \
    FLAT_TOP=$(realpath "$top") FLAT_LANE=$(realpath "$lane") FLAT_ASSOC=$(realpath "$assoc") \
    timeout "$timeout_seconds" sta -no_init -no_splash -threads "$session_threads" -exit scripts/flat_timing.tcl \
    >"$work/session.log" 2>&1
  echo $? >"$work/status"
}

start=$(date +%s)
jobs=$(( threads / session_threads > 0 ? threads / session_threads : 1 ))
running=0
for mode in $modes; do
  for corner in $corners; do
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    echo "FLAT TIMING session $mode $corner"
    session "$mode" "$corner" &
    running=$((running + 1))
  done
done
wait
echo "FLAT TIMING sessions took $(( $(date +%s) - start )) s"

# RESULTS
summary=$out/summary.csv
ports=$out/ports.csv
report=$out/report.txt
echo "mode,corner,group,setup_wns_ps,hold_wns_ps,setup_violations,hold_violations,setup_endpoints,hold_endpoints" >"$summary"
echo "mode,corner,instance,port,direction,setup_slack_ps,hold_slack_ps" >"$ports"
: >"$report"
problems=()
setup_violations=0
hold_violations=0
for mode in $modes; do
  for corner in $corners; do
    work=$out/$mode/$corner
    log=$work/session.log
    status=$(cat "$work/status" 2>/dev/null || echo none)
    if [ "$status" = 124 ]; then
      problems+=("$mode $corner: time-out after $timeout_seconds s")
      continue
    fi
    if [ "$status" != 0 ] || ! grep -q '^FLAT DONE' "$log"; then
      problems+=("$mode $corner: session failed (status $status): $(grep -m1 -E '^(FLAT ERROR|Error)' "$log")")
      continue
    fi

    # A name in a SPEF that the netlist lacks loses that part of the net.
    lost=$(sed -n '/^FLAT SPEF BEGIN/,/^FLAT SPEF END/p' "$log" | grep -c 'spef line')
    [ "$lost" -eq 0 ] || problems+=("$mode $corner: $lost SPEF names not found in the netlist, first: $(
      sed -n '/^FLAT SPEF BEGIN/,/^FLAT SPEF END/p' "$log" | grep -m1 'spef line')")
    sdc_messages=$(sed -n '/^FLAT SDC BEGIN/,/^FLAT SDC END/p' "$log" | grep -E '^(Warning|Error)')
    [ -z "$sdc_messages" ] || problems+=("$mode $corner: the SDC gave $(echo "$sdc_messages" | wc -l) messages, first: $(
      echo "$sdc_messages" | head -1)")
    while read -r _ _ group count; do
      [ "$count" -eq 0 ] || problems+=("$mode $corner: $count drivers in $group without parasitics, see $work/annotation.rpt")
    done < <(grep '^FLAT ANNOTATION' "$log")
    while read -r _ _ group count; do
      [ "$count" -eq 0 ] || problems+=("$mode $corner: $count registers in $group reached by no clock")
    done < <(grep '^FLAT UNCLOCKED' "$log")

    while IFS=$'\t' read -r group setup hold setup_count hold_count setup_ends hold_ends; do
      echo "$mode,$corner,$group,$setup,$hold,$setup_count,$hold_count,$setup_ends,$hold_ends" >>"$summary"
      if [ "$setup_ends" -eq 0 ] || [ "$hold_ends" -eq 0 ]; then
        problems+=("$mode $corner: $group has no timed endpoints ($setup_ends setup, $hold_ends hold)")
      fi
      setup_violations=$((setup_violations + setup_count))
      hold_violations=$((hold_violations + hold_count))
    done <"$work/groups.tsv"
    sed "s/^/$mode,$corner,/; s/\t/,/g" "$work/ports.tsv" >>"$ports"

    {
      echo "== $mode $corner"
      sed -n 's/^FLAT CONTRACT \(\S*\) \(\S*\)$/\1 port budgets against \2, as at the top'"'"'s sign-off/p' "$log"
      sed -n 's/^FLAT REFERENCE \(\S*\) \(\S*\)$/\1 mean register over the hierarchy: \2 (not used)/p' "$log"
      sed -n 's/^FLAT MEAN \(\S*\) \(\S*\) \(\S*\)$/\1 mean latency \2 ps at every register, \3 ps at the top'"'"'s own/p' "$log"
      awk -F'\t' 'BEGIN { printf "%-8s %12s %12s %8s %8s %9s\n", "group", "setup ps", "hold ps", "setup <0", "hold <0", "endpoints" }
        { printf "%-8s %12.1f %12.1f %8d %8d %9d\n", $1, $2, $3, $4, $5, $6 }' "$work/groups.tsv"
      echo
      awk -F'\t' '$4 != "INF" { key = $1 " " $3; if (!(key in setup) || $4 + 0 < setup[key]) { setup[key] = $4 + 0; setup_port[key] = $2 } }
        $5 != "INF" { key = $1 " " $3; if (!(key in hold) || $5 + 0 < hold[key]) { hold[key] = $5 + 0; hold_port[key] = $2 } }
        END {
          printf "%-8s %-6s %10s %-28s %10s %s\n", "boundary", "ports", "setup ps", "worst port", "hold ps", "worst port"
          n = split("u_lane0 u_lane1 u_lane2 u_lane3 u_assoc", names, " ")
          for (i = 1; i <= n; i++)
            for (d = 1; d <= 2; d++) {
              key = names[i] " " (d == 1 ? "input" : "output")
              printf "%-8s %-6s %10.1f %-28s %10.1f %s\n", names[i], (d == 1 ? "in" : "out"), setup[key], setup_port[key], hold[key], hold_port[key]
            }
        }' "$work/ports.tsv"
      for side in setup hold; do
        awk -F'\t' -v side=$side '$1 == side && shown < 5 { printf "worst %s endpoint %10.1f %s\n", side, $3, $4; shown++ }' \
          "$work/violators.tsv"
      done
      echo "violating endpoints: $work/violators.tsv"
      echo "boundary paths: $work/boundary.rpt"
      echo
    } >>"$report"
  done
done

{
  for problem in "${problems[@]}"; do
    echo "cannot judge: $problem"
  done
} >>"$report"
cat "$report"
echo "summary: $summary, ports: $ports"

if [ ${#problems[@]} -gt 0 ]; then
  fail "see the lines marked 'cannot judge' above"
fi
if [ $((setup_violations + hold_violations)) -gt 0 ]; then
  if [ "$report_only" = 1 ]; then
    echo "FLAT TIMING REPORTED: $setup_violations setup and $hold_violations hold violating endpoints (report only)"
    exit 0
  fi
  echo "FLAT TIMING FAIL: $setup_violations setup and $hold_violations hold violating endpoints"
  exit 1
fi
echo "FLAT TIMING PASS"
