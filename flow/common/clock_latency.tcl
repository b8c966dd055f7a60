# A partition's mean clock latency at the slow corner, behind its clock pin, with its functional
# constraints as its own sign-off reads them. The level above balances its registers against it.
set views $::env(BUILD)/views

set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(LIBERTY_slow) $::env(MACRO_LIBERTY)] {
  read_liberty $lib
}
read_db $::env(VIEW_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# As for the timing views, the extraction reaches the timer only through a SPEF file.
write_spef $views/$::env(DESIGN)_slow_latency.spef
read_spef $views/$::env(DESIGN)_slow_latency.spef
set ::clock_tree_built 1
source flow/common/constraints.tcl
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set_cmd_units -time ps
set file [open $views/$::env(DESIGN)_slow.latency w]
foreach clock [all_clocks] {
  set mean [mean_clock_arrival [get_name $clock]]
  if {$mean <= 0} {
    error "no clock latency for [get_name $clock]: the tree is not built"
  }
  puts $file [format "%s %.1f" [get_name $clock] $mean]
}
close $file
