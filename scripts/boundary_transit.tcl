# The top's wires between partitions: for every partition pin, the worst path through it at the
# slow corner (setup) and the fast one (hold), with the arrival at the pin and at the path's end.
# Run in the top's environment on a stage database:
#   BOUNDARY_STAGE=6_cts BOUNDARY_OUT=file make LEVEL=daf_top run-tcl SCRIPT=scripts/boundary_transit.tcl
# scripts/boundary_transit.py turns the file into transit times per port group.
set stage $::env(BOUNDARY_STAGE)
set input $::env(BUILD)/$stage.odb
source flow/common/load.tcl
source flow/common/constraints.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {$stage in {7_groute}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_cmd_units -time ps

set out [open $::env(BOUNDARY_OUT) w]
foreach pin [get_pins -of_objects [get_cells {u_lane* u_assoc}]] {
  set name [get_full_name $pin]
  if {[regexp {/(core_clk|VDD|VSS)$} $name]} {
    continue
  }
  foreach {corner delay} {slow max fast min} {
    set path [lindex [find_timing_paths -through $pin -corner $corner -path_delay $delay] 0]
    if {$path eq ""} {
      continue
    }
    set at_pin ""
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq $name} {
        set at_pin [get_property $point arrival]
      }
    }
    set end [get_property [lindex [get_property $path points] end] arrival]
    puts $out [join [list $name [get_property $pin direction] $corner $at_pin $end [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]] \t]
  }
}
close $out
puts "BOUNDARY DONE"
