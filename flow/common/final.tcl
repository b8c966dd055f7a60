set input $::env(BUILD)/$::env(FINAL_FROM).odb
source flow/common/load.tcl
source flow/common/constraints.tcl
source flow/common/reports.tcl

set build $::env(BUILD)
set block [ord::get_db_block]

# FILL
# Every row is filled, with decap where it fits. Each gap takes the fill of its neighbours' Vt.
set fill {}
foreach vt $::env(VT_LIST) {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
set failures {}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# NAMES
# An output register named after its port makes the extracted SPEF ambiguous: a node such as
# cand_data[46]:10 reads as a pin of the register. Such registers take a _reg suffix, and the
# chain list follows them.
set renamed {}
foreach bterm [$block getBTerms] {
  set inst [$block findInst [string map {[ \\[ ] \\]} [$bterm getName]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [$bterm getName]]
  }
  if {$inst ne "NULL"} {
    set name [$inst getName]
    if {![regsub {^(.*?)(\\?\[\d+\\?\])$} $name {\1_reg\2} new_name]} {
      set new_name ${name}_reg
    }
    $inst rename $new_name
    dict set renamed [string map {\\ {}} $name] [string map {\\ {}} $new_name]
  }
}
puts "[dict size $renamed] registers renamed apart from their ports"
set input_list [open $build/6_scan_chains.txt]
set output_list [open $build/final_scan_chains.txt w]
foreach line [split [string trimright [read $input_list] \n] \n] {
  set name [string trim $line]
  if {[string match "  *" $line] && [dict exists $renamed $name]} {
    set line "  [dict get $renamed $name]"
  }
  puts $output_list $line
}
close $input_list
close $output_list

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef

# TIMING
# The kit has one set of extraction rules, so both corners read the same parasitics.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/final.spef
}
stage_reports final
finish_stage $failures
