#!/usr/bin/env python3
import os
import sys

# The rules broken on purpose: a detection pin on the notch edge, a row under the SRAM, one chain
# that mixes the clocks, and two SLVT cells of three.
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

pins = [("core_clk", "INPUT", 60000, 0, "M5"), ("fabric_clk", "INPUT", 0, 60000, "M4"),
        ("det_data[0]", "INPUT", 150000, 200000, "M5"), ("ahb_hsel", "INPUT", 30000, 0, "M5")]
cells = [("f0", "SDFHx1_ASAP7_75t_SL", 60000, 10260), ("f1", "SDFHx1_ASAP7_75t_R", 70000, 10260),
         ("i0", "INVx1_ASAP7_75t_SL", 80000, 10260)]

lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN daf_top ;",
         "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 200000 ) ;"]
for row in range(40, 100):
    lines.append(f"ROW row_{row} asap7sc7p5t 1080 {row * 270} {'FS' if row % 2 else 'N'} DO 3000 BY 1 STEP 54 0 ;")
lines.append(f"COMPONENTS {len(cells) + 1} ;")
lines.append("- ram fakeram_256x128 + PLACED ( 20000 20000 ) N ;")
for name, master, x, y in cells:
    lines.append(f"- {name} {master} + PLACED ( {x} {y} ) N ;")
lines.append("END COMPONENTS")
lines.append(f"PINS {len(pins)} ;")
for name, direction, x, y, layer in pins:
    lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL "
                 f"+ LAYER {layer} ( -12 -48 ) ( 12 48 ) + PLACED ( {x} {y} ) N ;")
lines.append("END PINS")
lines.append("NETS 4 ;")
lines.append("- core_clk ( PIN core_clk ) ( f0 CLK ) ;")
lines.append("- fabric_clk ( PIN fabric_clk ) ( f1 CLK ) ;")
lines.append("- det_data[0] ( PIN det_data[0] ) ( i0 A ) ;")
lines.append("- ahb_hsel ( PIN ahb_hsel ) ;")
lines.append("END NETS")
lines.append("END DESIGN")
open(os.path.join(folder, "bad_top.def"), "w").write("\n".join(lines) + "\n")

chain = "chain 10 clock core_clk in scan_in[10] out scan_out[10] length 2\n  f0\n  f1\n"
open(os.path.join(folder, "scan_chains.txt"), "w").write(chain)
