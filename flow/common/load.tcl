set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# LIBRARIES
# Placement times the slow corner alone. From the clock tree on, hold is repaired at the fast
# corner too, so each corner gets its own cells and the partitions' views of that corner.
if {[info exists ::env(FLOW_CORNERS)]} {
  define_corners {*}$::env(FLOW_CORNERS)
  foreach corner $::env(FLOW_CORNERS) {
    set views [string map [list _slow.lib _$corner.lib] $::env(PARTITION_LIBERTY)]
    foreach lib [concat $::env(LIBERTY_$corner) $::env(MACRO_LIBERTY) $views] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(LIBERTY_SS) $::env(MACRO_LIBERTY) $::env(PARTITION_LIBERTY)] {
    read_liberty $lib
  }
}

if {[file extension $input] eq ".odb"} {
  read_db $input
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
} else {
  foreach lef [concat $::env(LEF_FILES) $::env(MACRO_LEF) $::env(PARTITION_LEF)] {
    read_lef $lef
  }
  read_verilog $input
  link_design $::env(DESIGN)
}

set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
