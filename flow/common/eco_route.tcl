# DETAILED ROUTE OF AN ECO
# Routes a round's changed nets on the routed database and writes the router's findings to
# STAGE.drc. The router can stop on a pin without an access point (DRT-1231) on a net whose
# neighbours were routed again (runs G7, R4). The nets of the pins that its output names are then
# taken up too, or every signal net where it names none, and the route goes on in a new session, twice at
# most (the flow's recipe). The pins are named as the database spells them, brackets escaped.
# The nets of the pins that DRT-1231 lines name in TEXT.
proc access_pin_nets {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $text "\n"] {
    if {[string match *DRT-1231* $line]} {
      foreach name [regexp -all -inline {[^\s'"]+/[^\s'".]+} $line] {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
  }
  return $nets
}

# The signal nets whose wires or vias lie on M1 or M2 over the given cells, grown by MARGIN um: a cell
# that a round adds or moves lands under the routed wires of nets that it does not touch, and the router
# must then route them again to reach its pins.
proc nets_over_cells {insts margin} {
  set block [ord::get_db_block]
  set grow [ord::microns_to_dbu $margin]
  set bin [ord::microns_to_dbu 4.0]
  set bins {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $grow}]
    set y0 [expr {[$box yMin] - $grow}]
    set x1 [expr {[$box xMax] + $grow}]
    set y1 [expr {[$box yMax] + $grow}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins $bx,$by [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set nets {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} {
          continue
        }
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for {set bx [expr {$sx0 / $bin}]} {$bx <= $sx1 / $bin && !$hit} {incr bx} {
          for {set by [expr {$sy0 / $bin}]} {$by <= $sy1 / $bin && !$hit} {incr by} {
            if {![dict exists $bins $bx,$by]} {
              continue
            }
            foreach box [dict get $bins $bx,$by] {
              lassign $box x0 y0 x1 y1
              if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

proc route_eco {stage} {
  set build $::env(BUILD)
  set block [ord::get_db_block]
  detailed_routing_layers
  # The session's log is written in blocks, and the error that the router raises holds only the
  # message's number, so the router's output is kept as it is printed (runs R31g and R31h read the
  # log before the pin's line reached it, and took up every signal net).
  # The router's violations are written every fifth iteration as well (STAGE.drc-N.rpt), so that a round
  # stopped before its end still shows where they stand (run R31k was stopped at 6,141 with no map).
  file delete -force $build/$stage.drc
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/$stage.drc -drc_report_iter_step 5 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    set ::eco_routed 1
    return
  }
  if {![string match *DRT-1231* $message]} {
    error "detailed_route: $message"
  }
  set nets [access_pin_nets $output]
  if {![dict size $nets]} {
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "ECO: detailed_route stopped with DRT-1231: wires of [dict size $nets] nets taken up"
  global_route -start_incremental
  dict for {name net} $nets {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  # A second detailed_route in the same session started from the first one's violations (run R31i:
  # 5,531 of them at 10% of its first iteration, 35,516 at its end, and still 10,649 after six), so
  # the route goes on from this database in a session of its own (flow/common/eco_retry.tcl), whose
  # first iteration started from none (run R31j).
  write_db $build/${stage}_retry.odb
  puts "ECO: $build/${stage}_retry.odb written for a new session"
  exit 3
}

# The end of an ECO stage, once routed: its checks and its database.
proc finish_eco {stage} {
  set build $::env(BUILD)
  set failures {}
  if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
  }
  if {![design_is_routed -verbose]} {
    lappend failures "nets are left unrouted"
  }
  # The router ends after its last iteration with what it could not clear, and says so only in its
  # report: a routed round counts it, as the detailed route stage does, and a missing report fails.
  if {[info exists ::eco_routed]} {
    if {![file exists $build/$stage.drc]} {
      lappend failures "the router wrote no $build/$stage.drc"
    } else {
      set file [open $build/$stage.drc]
      set violations [regexp -all -line {^\s*violation type} [read $file]]
      close $file
      if {$violations > 0} {
        lappend failures "the router left $violations violations in $build/$stage.drc"
      }
    }
  }
  write_db $build/$stage.odb
  # make deletes a target whose recipe fails: the routed database is kept for reading under another name.
  if {[llength $failures]} {
    write_db $build/${stage}_failed.odb
  }
  finish_stage $failures
}
