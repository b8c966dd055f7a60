#!/bin/bash
# usage: tests/cases/scan_enable/bad_inputs.sh LANE DIR PERIOD
# Writes DIR/daf_lane_shift.sdc, the lane's shift constraints with a tester period of PERIOD ps, and
# DIR/daf_lane, the lane's sign-off netlist without its parasitics.
set -eu
lane=$1
target=$2
period=$3
mkdir -p "$target"

sed "s/^create_clock -name core_clk -period 10000 /create_clock -name core_clk -period $period /" \
  sdc/daf_lane_shift.sdc >"$target/daf_lane_shift.sdc"
grep -q "^create_clock -name core_clk -period $period " "$target/daf_lane_shift.sdc" || {
  echo "no 10000 ps core_clk in sdc/daf_lane_shift.sdc"
  exit 2
}

rm -rf "$target/daf_lane"
mkdir -p "$target/daf_lane/layout"
ln -s "$(realpath "$lane/layout/final.v")" "$target/daf_lane/layout/final.v"
