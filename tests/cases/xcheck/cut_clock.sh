#!/bin/bash
# usage: tests/cases/xcheck/cut_clock.sh NETLIST DIR
# Writes a copy of the top's NETLIST into DIR in which the clock pin of the port_open flop is tied low, so the
# flop keeps its unknown start value and det_ready must come out unknown.
set -eu
mkdir -p "$2"
copy=$2/$(basename "$1")
[ "$(realpath -m "$1")" != "$(realpath -m "$copy")" ] || { echo "DIR must not hold NETLIST"; exit 2; }

# The instance may span several lines, and only its own CLK pin is cut.
awk '
  /^[ \t]*[A-Za-z0-9_]+[ \t]+\\?port_open[ \t]*\(/ { inside = 1; found++ }
  inside && /\.CLK[ \t]*\(/ { cuts += sub(/\.CLK[ \t]*\([^)]*\)/, ".CLK(1'"'"'b0)") }
  inside && /\);[ \t]*$/ { inside = 0 }
  { print }
  END { if (found != 1 || cuts != 1) exit 3 }' "$1" >"$copy" ||
  { echo "port_open flop with one clock pin not found in $1"; exit 2; }
echo "cut the clock of port_open in $copy"
