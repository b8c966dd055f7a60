set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# LIBRARIES
# Placement times the slow corner alone. From the clock tree on, hold is repaired at the fast
# corner too, so each corner gets its own cells and the partitions' views of that corner.
# A partition's view gives each clock-to-output arc its latest path; early paths read its hold
# view (scripts/hold_view.py), so that hold repair here sees the partition's earliest outputs.
# A level may time its partitions' pins without their slew limits up to detailed routing
# (PARTITION_PIN_LIMITS = 0): the views are read from copies without them.
proc open_partition_view {view} {
  set dir $::env(BUILD)/open_views
  file mkdir $dir
  set file [open $view]
  set text [read $file]
  close $file
  if {![regsub -all {(\n *direction : (?:input|output);)\n *max_transition : [0-9.]+;} $text {\1} text]} {
    error "$view gives its pins no slew limit to lift"
  }
  set copy $dir/[file tail $view]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}
proc read_partition_views {views args} {
  foreach view $views {
    set hold_view [string map {.lib _min.lib} $view]
    if {![file exists $hold_view]} {
      error "$view has no hold view $hold_view"
    }
    if {[info exists ::env(PARTITION_PIN_LIMITS)] && $::env(PARTITION_PIN_LIMITS) == 0} {
      set view [open_partition_view $view]
      set hold_view [open_partition_view $hold_view]
    }
    read_liberty {*}$args -max $view
    read_liberty {*}$args -min $hold_view
  }
}
if {[info exists ::env(FLOW_CORNERS)]} {
  define_corners {*}$::env(FLOW_CORNERS)
  foreach corner $::env(FLOW_CORNERS) {
    foreach lib [concat $::env(LIBERTY_$corner) $::env(MACRO_LIBERTY)] {
      read_liberty -corner $corner $lib
    }
    read_partition_views [string map [list _slow.lib _$corner.lib] $::env(PARTITION_LIBERTY)] -corner $corner
  }
} else {
  foreach lib [concat $::env(LIBERTY_SS) $::env(MACRO_LIBERTY)] {
    read_liberty $lib
  }
  read_partition_views $::env(PARTITION_LIBERTY)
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
