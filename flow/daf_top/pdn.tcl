set input $::env(BUILD)/3_scan.odb
source flow/common/load.tcl
source flow/daf_top/grid.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

define_top_grid $::env(M7_PITCH)
pdngen

write_db $::env(BUILD)/4_pdn.odb
