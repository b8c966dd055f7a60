# The ECO stage's end (finish_eco in flow/common/eco_route.tcl) on a routed round, read on a routed
# database (ECO_CHECK_DB): it must fail where the router's report holds a violation and where the
# router wrote no report, and pass where the report is empty. The test's own stage names are used,
# in a scratch folder (BUILD).
set build $::env(BUILD)
file mkdir $build
source flow/common/reports.tcl
source flow/common/eco_route.tcl
read_db $::env(ECO_CHECK_DB)
set ::eco_routed 1


# One violation in the report.
set file [open $build/violation.drc w]
puts $file "violation type: Metal Spacing"
puts $file "\tsrcs: net:net1 net:VDD"
puts $file "\tbbox = (1.0000, 1.0000) - (1.0100, 1.0300) on Layer M3"
close $file
if {![catch {finish_eco violation} message]} {
  error "finish_eco passed a report with one violation"
}
puts "finish_eco failed with one violation, as it should: $message"

# No report at all.
file delete -force $build/missing.drc
if {![catch {finish_eco missing} message]} {
  error "finish_eco passed a round without a report"
}
puts "finish_eco failed without a report, as it should: $message"

# An empty report passes.
close [open $build/clean.drc w]
finish_eco clean
puts "ECO FINISH CHECK PASS: one violation and a missing report failed, an empty report passed"
