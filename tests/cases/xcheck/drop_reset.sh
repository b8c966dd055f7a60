#!/bin/bash
# usage: tests/cases/xcheck/drop_reset.sh DIR
# Writes DIR/daf_top.sv, whose port_open flop has lost its reset, so det_ready must come out unknown.
set -eu
mkdir -p "$1"
grep -v "^ *port_open <= 1'b0;$" rtl/daf_top.sv >"$1/daf_top.sv"
[ $(( $(wc -l <rtl/daf_top.sv) - $(wc -l <"$1/daf_top.sv") )) -eq 1 ] || { echo "reset line of port_open not found once"; exit 2; }
echo "dropped the reset of port_open in $1/daf_top.sv"
