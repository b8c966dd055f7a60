set input $::env(BUILD)/7_groute.odb
source flow/common/load.tcl
source flow/common/constraints.tcl
source flow/common/routing_layers.tcl

set build $::env(BUILD)
if {![grt::have_routes]} {
  error "$input has no global routes"
}

# DETAILED ROUTE
detailed_route -output_drc $build/8_route.drc -output_maze $build/8_route.maze \
  -drc_report_iter_step 10 -verbose 1

# CHECKS
set failures {}
if {![design_is_routed -verbose]} {
  lappend failures "nets are left unrouted"
}
set violations 0
if {[file exists $build/8_route.drc]} {
  set file [open $build/8_route.drc]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
if {$violations > 0} {
  lappend failures "the router left $violations violations in $build/8_route.drc"
}
write_db $build/8_route.odb
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] checks failed"
}
