#!/bin/bash
# usage: scripts/port_slack.sh LEVEL SIGNOFF_DIR OUT_DIR
# Times every port of a partition's sign-off netlist and parasitics (SIGNOFF_DIR is a sign-off run's
# output folder) at SS (setup) and FF (hold), and writes OUT_DIR/LEVEL_SS.tsv, LEVEL_FF.tsv and the
# per-group table OUT_DIR/LEVEL.txt that the port budget table in doc/budgets.rst quotes.
set -eu
cd "$(dirname "$0")/.."
[ $# -eq 3 ] || { echo "usage: $0 LEVEL SIGNOFF_DIR OUT_DIR"; exit 2; }
level=$1 signoff=$(realpath "$2") out=$(realpath -m "$3")
mkdir -p "$out"
for file in "$signoff/layout/final.v" "$signoff/parasitics/SS.spef" "$signoff/parasitics/FF.spef"; do
  [ -f "$file" ] || { echo "PORT SLACK FAIL: missing $file"; exit 2; }
done
macros="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
for corner in SS FF; do
  role=slow; [ $corner = FF ] && role=fast
  libs=$(make -s --no-print-directory LEVEL="$level" --eval="print-liberty: ; @echo \$(LIBERTY_$role)" print-liberty)
  PORT_LEVEL=$level PORT_CORNER=$corner PORT_SIGNOFF=$signoff PORT_ROOT=$PWD PORT_LIBERTY="$libs $macros" \
    PORT_OUT=$out/${level}_$corner.tsv sta -no_init -no_splash -threads 1 -exit scripts/port_slack.tcl \
    >"$out/${level}_$corner.log" 2>&1 &
done
wait
for corner in SS FF; do
  grep -q '^PORT SLACK DONE' "$out/${level}_$corner.log" || { echo "PORT SLACK FAIL: $corner session, see $out/${level}_$corner.log"; exit 2; }
done
python3 scripts/port_groups.py "$level" "$out/${level}_SS.tsv" "$out/${level}_FF.tsv" | tee "$out/$level.txt"
