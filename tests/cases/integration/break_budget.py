#!/usr/bin/env python3
import argparse
import os
import sys

# The detections' input budget written with a unit, which the timer would read as a command error.
parser = argparse.ArgumentParser(description="The top's functional constraints with one unreadable port budget.")
parser.add_argument("sdc")
parser.add_argument("out")
arguments = parser.parse_args()

text = open(arguments.sdc).read()
line = "set_input_delay {*}$core -max 590 $det_inputs"
if text.count(line) != 1:
    sys.exit(f"{arguments.sdc}: no single line '{line}'")
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
open(arguments.out, "w").write(text.replace(line, line.replace("590", "590ps")))
