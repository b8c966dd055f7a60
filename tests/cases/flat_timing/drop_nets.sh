#!/bin/bash
# usage: tests/cases/flat_timing/drop_nets.sh LANE DIR
# Writes DIR/daf_lane, a copy of the lane's sign-off outputs whose SPEF files each lack their first
# 20 nets without a port, so flat timing must find drivers without parasitics in every lane instance.
set -eu
source=$1
target=$2/daf_lane
rm -rf "$target"
mkdir -p "$target/layout" "$target/parasitics"
ln -s "$(realpath "$source/layout/final.v")" "$target/layout/final.v"
for spef in "$source"/parasitics/*.spef; do
  copy=$target/parasitics/$(basename "$spef")
  awk '/^\*D_NET/ { net = ""; port = 0; inside = 1 }
       !inside { print; next }
       { net = net $0 "\n" }
       /^\*P / { port = 1 }
       /^\*END/ { inside = 0; if (!port && dropped < 20) dropped++; else printf "%s", net }' "$spef" >"$copy"
  [ $(( $(grep -c '^\*D_NET' "$spef") - $(grep -c '^\*D_NET' "$copy") )) -eq 20 ] || { echo "20 nets not dropped from $spef"; exit 2; }
  echo "dropped 20 nets in $copy"
done
