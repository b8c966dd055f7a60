#!/usr/bin/env python3
import os
import re
import shutil
import sys

netlist, chains, out = sys.argv[1:4]
os.makedirs(out, exist_ok=True)

# Middle flop of the last chain
names = []
for line in open(chains):
    if line.startswith("chain "):
        names = []
    elif line.startswith("  "):
        names.append(line.strip())
victim = names[len(names) // 2]

# Its scan input is tied low, so the chain's first half never reaches scan_out.
text = open(netlist).read()
pattern = re.compile(r"(\s\\?" + re.escape(victim) + r"\s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
text, count = pattern.subn(r"\1.SI(1'b0)", text, count=1)
if count != 1:
    sys.exit(f"no scan input found on {victim}")

open(os.path.join(out, "3_scan.v"), "w").write(text)
shutil.copy(chains, os.path.join(out, "scan_chains.txt"))
print(f"cut the scan input of {victim}")
