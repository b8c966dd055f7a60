# LONG CLOCK LEAVES
# The tree builder splits a gated clock's sinks by an H-tree over the box they span. At the top the
# lane 0 dispatch registers stand in a column along the lane's west edge, and one leaf buffer drove
# sinks 110 um apart: 19 clock pins at up to 94.4 ps of slew at TT against 60 ps (run S5). An SRAM
# hung on a register leaf 32 um from its buffer read 90.7 ps the same way.
#
# Here a leaf whose sinks lie further apart than CLOCK_LEAF_SPAN along its longer side is cut into
# runs of sinks no longer than that, and a macro clock pin further than CLOCK_MACRO_REACH from its
# buffer gets a run of its own. The run nearest the buffer stays on it; each other run gets a copy
# of the buffer, driven from the same net as the buffer and placed among its sinks, so that the
# sinks keep the depth of the tree. Sourced after the tree is built and before legalization.

proc clock_leaf_center {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A leaf: a clock buffer of the tree whose loads are all clock sinks (registers, clock gates,
# macros' clock pins, and the tree's dummy loads), none of them a partition.
proc clock_leaf_loads {driver} {
  set net [[$driver findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
      return {}
    }
    if {[string match clkbuf_* [$inst getName]]} {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

proc split_clock_leaves {span reach} {
  set block [ord::get_db_block]
  set span_dbu [expr {round($span * [$block getDbUnitsPerMicron])}]
  set reach_dbu [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set drivers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend drivers $inst
    }
  }
  set copies 0
  set leaves 0
  foreach driver $drivers {
    set loads [clock_leaf_loads $driver]
    if {[llength $loads] < 2} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      continue
    }
    set here [clock_leaf_center [$driver findITerm Y]]
    set xs {}
    set ys {}
    set sinks {}
    set runs {}
    foreach iterm $loads {
      lassign [clock_leaf_center $iterm] x y
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] &&
          abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) > $reach_dbu} {
        lappend runs [list [list $iterm $x $y]]
        continue
      }
      lappend xs $x
      lappend ys $y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks]} {
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set axis [expr {$width >= $height ? 1 : 2}]
      set run {}
      set first 0
      foreach sink [lsort -integer -index $axis $sinks] {
        set at [lindex $sink $axis]
        if {[llength $run] && $at - $first > $span_dbu} {
          lappend runs $run
          set run {}
        }
        if {![llength $run]} {
          set first $at
        }
        lappend run $sink
      }
      lappend runs $run
    }
    if {[llength $runs] < 2} {
      continue
    }
    incr leaves
    # The run whose centre is nearest the buffer stays on it.
    set centers {}
    set nearest 0
    set nearest_distance -1
    foreach run $runs {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $run {lindex $sink 1}]] / double([llength $run]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $run {lindex $sink 2}]] / double([llength $run]))}]
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest [llength $centers]
        set nearest_distance $distance
      }
      lappend centers [list $x $y]
    }
    set master [$driver getMaster]
    set index 0
    foreach run $runs center $centers {
      if {$index == $nearest} {
        incr index
        continue
      }
      set name "clksplit_${index}_[$driver getName]"
      set copy [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "clksplitnet_${index}_[$driver getName]"]
      $net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $net
      foreach sink $run {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      lassign $center x y
      $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $copy setPlacementStatus PLACED
      incr copies
      incr index
      puts [format "CLOCK LEAF %s: %d sinks to %s at (%.1f, %.1f)" [$driver getName] [llength $run] $name \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  puts "CLOCK LEAVES $leaves leaves split, $copies buffers added"
}
