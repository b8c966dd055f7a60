#!/usr/bin/env python3
import os
import re
import sys

out = sys.argv[1]
delay = int(sys.argv[2]) if len(sys.argv) > 2 else 5
os.makedirs(out, exist_ok=True)
text = open("rtl/daf_assoc.sv").read()
header_end = text.index("\n);\n") + len("\n);\n")
header = text[:header_end]
body = text[header_end:]

# Every use of a candidate port inside the partition takes the last stage of a delay line instead, so the
# candidate registers and everything behind them see each set that many cycles late, five by default.
ports = re.findall(r"^\s*input\s+logic\s*(\[[^\]]*\])?\s*(cand[0-3]_\w+),?", header, re.M)
if len(ports) != 24:
    sys.exit(f"found {len(ports)} candidate ports in rtl/daf_assoc.sv, expected 24")
body, uses = re.subn(r"\b(cand[0-3]_[a-z]+)\b", r"\1_late", body)
if uses == 0:
    sys.exit("no use of a candidate port found in rtl/daf_assoc.sv")

lines = ["", "  // CANDIDATE DELAY"]
for width, name in ports:
    lines.append(f"  logic {width} {name}_late;")
    lines.append(f"  logic {width} {name}_delay [{delay}];")
lines.append("")
lines.append("  always_ff @(posedge core_clk) begin")
for width, name in ports:
    lines.append(f"    {name}_delay[0] <= {name};")
    lines.append(f"    for (int stage = 1; stage < {delay}; stage++) {name}_delay[stage] <= {name}_delay[stage-1];")
lines.append("  end")
lines.append("")
for width, name in ports:
    lines.append(f"  assign {name}_late = {name}_delay[{delay - 1}];")

open(os.path.join(out, "daf_assoc.sv"), "w").write(header + "\n".join(lines) + "\n" + body)
print(f"delayed the candidate inputs of {out}/daf_assoc.sv by {delay} cycles ({uses} uses)")
