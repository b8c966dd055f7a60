set input $::env(BUILD)/6_cts.odb
source flow/common/load.tcl
source flow/common/constraints.tcl
source flow/common/reports.tcl
source flow/common/routing_layers.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set build $::env(BUILD)

# GLOBAL ROUTE
global_routing_layers
pin_access
if {[catch {global_route -congestion_report_file $build/7_groute.congestion -congestion_iterations 100 \
    -congestion_report_iter_step 10 -verbose} message]} {
  write_db $build/7_groute_failed.odb
  error "global routing failed: $message"
}

# REPAIR
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_groute_design.congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set held [release_held_inputs]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
restore_held_inputs $held
# After the association's frame-rate mend (run R31b) the incremental route of its hold buffers ran 55
# minutes in the maze router, mostly estimating parasitics for the critical nets' slack. That level routes
# afresh with no nets taken as critical, as its first route does in under a minute.
if {$::env(GRT_FRESH_AFTER_REPAIR)} {
  detailed_placement
  global_route -congestion_report_file $build/7_groute_timing.congestion -congestion_iterations 100 \
    -critical_nets_percentage 0
} else {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/7_groute_timing.congestion
}

# CHECKS
set failures {}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
estimate_parasitics -global_routing
stage_reports 7_groute
write_db $build/7_groute.odb
finish_stage $failures
