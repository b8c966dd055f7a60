# HELD INPUTS
# The functional constraints hold the test ports by case analysis.
proc release_held_inputs {} {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin_error port $port]]
    if {$value ne "X"} {
      unset_case_analysis $port
      lappend held $port $value
    }
  }
  return $held
}

proc restore_held_inputs {held} {
  foreach {port value} $held {
    set_case_analysis $value $port
  }
}

# STAGE REPORTS
proc stage_reports {stage} {
  set build $::env(BUILD)
  set block [ord::get_db_block]
  set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow}}]
  set paths $build/$stage.paths
  close [open $paths w]
  foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      -format full_clock_expanded >> $paths
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded >> $paths
  }

  set cells 0
  set flops 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {^(DFF|SDF)} $name]} {
      incr flops
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set report [open $build/$stage.summary w]
  puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  puts $report [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  puts $report "cells $cells"
  puts $report "flops $flops"
  puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $report [format "cell_area_um2 %.1f" $area]
  close $report
  report_design_area
  report_clock_skew
  report_tns
  report_wns
}

# STAGE END
# Each finding is collected, and the stage fails once its database is written.
proc finish_stage {failures} {
  if {[llength $failures]} {
    foreach failure $failures {
      puts "FAIL $failure"
    }
    error "[llength $failures] checks failed"
  }
}
