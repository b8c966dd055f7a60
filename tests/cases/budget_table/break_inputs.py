#!/usr/bin/env python3
import argparse
import csv
import os
import sys

parser = argparse.ArgumentParser(description="Partition constraints and flat timing ports, each with one fault.")
parser.add_argument("sdc_dir")
parser.add_argument("ports")
parser.add_argument("out")
arguments = parser.parse_args()
os.makedirs(os.path.join(arguments.out, "sdc"), exist_ok=True)

# Request budget as an expression
line = "set_input_delay {*}$outside -max 750 $requests"
for level in ("daf_lane", "daf_assoc"):
    for mode in ("func", "shift"):
        name = f"{level}_{mode}.sdc"
        text = open(os.path.join(arguments.sdc_dir, name)).read()
        if name == "daf_lane_func.sdc":
            if text.count(line) != 1:
                sys.exit(f"{name}: no single line '{line}'")
            text = text.replace(line, line.replace("750", "[expr {1071.8 - 321.8}]"))
        open(os.path.join(arguments.out, "sdc", name), "w").write(text)

# Association without its ready inputs
dropped = 0
with open(arguments.ports, newline="") as source, open(os.path.join(arguments.out, "ports.csv"), "w", newline="") as target:
    writer = csv.writer(target, lineterminator="\n")
    for row in csv.reader(source):
        if row[2:4] in (["u_assoc", "stg_fused_ready"], ["u_assoc", "lng_ready"]):
            dropped += 1
            continue
        writer.writerow(row)
if dropped != 8:
    sys.exit(f"{arguments.ports}: dropped {dropped} rows of the ready inputs, not 8")
