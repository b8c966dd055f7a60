# An ECO stage's detailed route, from RETRY_STAGE_retry.odb: the database that a session of the stage
# wrote once the router had stopped with DRT-1231 and the nets of the pins it named were taken up and
# routed globally again (flow/common/eco_route.tcl). The stage's checks and database follow, as in its
# own session; a further DRT-1231 writes the database again and exits with 3.
set stage $::env(RETRY_STAGE)
set input $::env(BUILD)/${stage}_retry.odb
source flow/common/load.tcl
source flow/common/reports.tcl
source flow/common/routing_layers.tcl
source flow/common/eco_route.tcl

if {![grt::have_routes]} {
  error "$input has no global routes"
}
route_eco $stage
finish_eco $stage
