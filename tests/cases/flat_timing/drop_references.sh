#!/bin/bash
# usage: tests/cases/flat_timing/drop_references.sh TOP DIR
# Writes DIR/daf_top, the top's sign-off outputs without the effective constraints of the
# func mode at SS, so that flat timing has no reference pin for the top's port budgets there.
set -eu
source=$1
target=$2/daf_top
rm -rf "$target"
mkdir -p "$target/layout" "$target/parasitics" "$target/timing/func"
ln -s "$(realpath "$source/layout/final.v")" "$target/layout/final.v"
for spef in "$source"/parasitics/*.spef; do
  ln -s "$(realpath "$spef")" "$target/parasitics/$(basename "$spef")"
done
for corner in "$source"/timing/func/*; do
  [ "$(basename "$corner")" = SS ] && continue
  ln -s "$(realpath "$corner")" "$target/timing/func/$(basename "$corner")"
done
[ ! -e "$target/timing/func/SS/effective.sdc" ] || { echo "effective constraints not dropped"; exit 2; }
echo "the top in $target has no func SS effective constraints"
