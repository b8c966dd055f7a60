#!/usr/bin/env python3
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import ir_sum  # noqa: E402

SUPPLY = ir_sum.corner_supply()[1]

parser = argparse.ArgumentParser(description="Copy a partition's voltage files with its worst drop raised.")
parser.add_argument("source", help="sign-off folder of the partition (its ir/ holds the csv files)")
parser.add_argument("target", help="folder to write, with the same ir/ layout")
parser.add_argument("--drop", type=float, default=2.9, help="worst drop to reach, percent of the supply")
arguments = parser.parse_args()

os.makedirs(os.path.join(arguments.target, "ir"), exist_ok=True)

# Every node's drop is scaled by one factor, so the grid's shape is kept and its worst node
# reaches exactly the requested drop.
for rail in ("VDD", "VSS"):
    with open(os.path.join(arguments.source, "ir", f"{rail}.voltage.csv"), newline="") as stream:
        rows = list(csv.reader(stream))
    header, nodes = rows[0], rows[1:]

    def drop(volts):
        return SUPPLY - volts if rail == "VDD" else volts

    worst = max(drop(float(node[5])) for node in nodes)
    factor = arguments.drop / 100 * SUPPLY / worst
    for node in nodes:
        scaled = drop(float(node[5])) * factor
        node[5] = f"{SUPPLY - scaled if rail == 'VDD' else scaled:.6f}"

    with open(os.path.join(arguments.target, "ir", f"{rail}.voltage.csv"), "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(nodes)
    print(f"{rail}: worst drop {100 * worst / SUPPLY:.4f} % raised to {arguments.drop} % in {arguments.target}")
