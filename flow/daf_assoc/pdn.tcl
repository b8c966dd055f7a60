set input $::env(BUILD)/3_scan.odb
source flow/common/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, vertical straps on M5, and horizontal M6 straps that are the block's
# supply pins, joined at the top by its M7 straps.
# The banks repeat every 18.36 um, and the M5 pitch is a quarter of that, so every channel
# between them gets the same two strap pairs, about 1 um in from the ends of its rows. At a
# 5.4 um pitch some channels had one pair, and a clock leaf 4.2 um from it beside bank 1
# dropped 0.94% (run R11); rebuilt at 4.59 um on that database, the worst drop was 0.42%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.59 -offset 1.97
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# REGISTER FILE GRID
# The banks' supply pins are M4 bars across the whole macro, 96 nm wide and 8.36 um long. Fed by
# the core's M5 straps alone, 5.4 um apart, a bar had one or two feeds and bank 3 dropped 1.06%
# (sign-off run R6, ir). M5 straps 2.16 um apart over each bank feed every bar four times, and
# reach the core's M6 straps above. At 1.08 um they took the M5 tracks that the slot gates' clock
# nets cross the banks on, and the global route did not converge there (run R8). They start 1 um in
# from the pin edge, whose M4 pins they leave free.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.0 -starts_with POWER
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

write_db $::env(BUILD)/4_pdn.odb
