# CLOSING ECO, FIRST ROUND: CLOSE_FROM (the last repaired, routed database, with its extraction
# beside it) to CLOSE_TO.
# It mends what the repair rounds do not reach, each item from a miss of the top's sign-off in
# run S12:
# - a port pin whose centre lies off its layer's tracks moves onto the nearest track. fabric_clk's
#   pin stood 12 nm off the M4 tracks; the router found no access to it (DRT-0422) and left the
#   port net open, so that routing, lvs and parasitics failed.
# - with CLOSE_M7_PITCH, the supply grid is built again with M7 straps at that pitch. The
#   partitions draw their current through their own M6 straps between two M7 crossings, and S12's
#   top dropped 2.65% at SS against its 2.25% share. The grid built again on S12's database with
#   M7 at 2.7 um read 2.02% on VDD at SS, the same sign-off script and sources (run I3). The grid
#   is checked to be unchanged on every other layer; the signal nets with M7 wires or vias on or
#   beside the new straps are taken up and routed again.
# - with CLOSE_STUB_REACH, rails whose ends lie further than that from an M5 strap get a strap there
#   (flow/common/stub_straps.tcl): with M7 at 2.7 um, VSS then read 2.29% at SS at the rows beside
#   the second staging SRAM, and 1.85% with these straps (run I3). The signal nets on or beside the
#   new shapes are taken up too.
# - a clock sink over CLOSE_CLOCK_SLEW (ps) at CLOSE_CLOCK_CORNER gets its share of a copy of its
#   tree buffer, driven from the buffer's own input and placed among the sinks over the limit, so
#   that their depth in the tree is kept. S12 left ten lane record registers at 65.1 ps at TT
#   (limit 60) on one leaf whose BUFx12f stood 45 um from them.
# The second round (flow/common/eco.tcl) repairs hold, slew and setup on this round's extraction.
set input $::env(BUILD)/$::env(CLOSE_FROM).odb
source flow/common/load.tcl
source flow/common/constraints.tcl
source flow/common/reports.tcl
source flow/common/routing_layers.tcl
source flow/common/eco_route.tcl
source flow/common/stub_straps.tcl

set build $::env(BUILD)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/$::env(CLOSE_FROM).spef
}

# CLOCK SINKS OVER THE SLEW LIMIT
# Read before the grid is touched: pdngen's edits drop the parasitics read from the extraction, and
# every slew then reads a few ps (7.7 ps where the extraction gives 65.1 ps).
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner $pin
  set text [sta::redirect_string_end]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {![llength $values]} {
    error "no slew read for [get_full_name $pin]: $text"
  }
  return [tcl::mathfunc::max {*}$values]
}

set limit $::env(CLOSE_CLOCK_SLEW)
set corner $::env(CLOSE_CLOCK_CORNER)
set over {}
set worst 0
foreach pin [all_registers -clock_pins] {
  set slew [pin_slew $pin $corner]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "clock pin [get_full_name $pin] has no driving cell"
    }
    dict lappend over [$driver getName] $iterm
    puts [format "CLOSE CLOCK %s %.1f ps at %s, driven by %s" [get_full_name $pin] $slew $corner [$driver getName]]
  }
}
# Without the extraction's wires the worst clock slew reads under 10 ps.
if {$worst < 20} {
  error "worst clock slew [format %.1f $worst] ps at $corner: the extraction's parasitics are not in effect"
}
puts [format "CLOSE CLOCK worst sink slew %.1f ps at %s, %d drivers with sinks over %s ps" $worst $corner [dict size $over] $limit]
# Nets whose wires this round takes up, by name.
set touched {}
proc take_up {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# SUPPLY GRID
# Shapes of the supply nets by layer, vias by their lower layer, so that a grid built again can be
# compared with the one before.
proc supply_shape_counts {} {
  set counts {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set key "via [[$via getBottomLayer] getName]"
        } else {
          set key [[$box getTechLayer] getName]
        }
        dict incr counts "$name $key"
      }
    }
  }
  return $counts
}

if {$::env(CLOSE_M7_PITCH) ne ""} {
  set before [supply_shape_counts]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    # pdngen gives each supply its pins anew on the top layer.
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  source flow/$::env(LEVEL)/grid.tcl
  define_top_grid $::env(CLOSE_M7_PITCH)
  pdngen
  set after [supply_shape_counts]
  set grid_failures {}
  foreach key [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $key] ? [dict get $before $key] : 0}]
    set new [expr {[dict exists $after $key] ? [dict get $after $key] : 0}]
    puts "CLOSE GRID $key: $old shapes, now $new"
    # Only M7 and the vias that land on it (V6 below, V7 above) may change.
    if {$old != $new && [lsearch -exact {M7 {via M6} {via M7}} [lrange $key 1 end]] < 0} {
      lappend grid_failures $key
    }
  }
  if {[llength $grid_failures]} {
    error "the grid built again differs below or above M7: $grid_failures"
  }
  set shapes {}
  foreach name {VDD VSS} {
    foreach box [grid_boxes [$block findNet $name] M7] {
      lappend shapes [concat M7 $box]
    }
  }
  set crossing [nets_near_shapes $shapes $::env(CLOSE_STRAP_CLEARANCE)]
  puts "CLOSE GRID: [llength $crossing] signal nets on or beside the M7 straps taken up"
  foreach net $crossing {
    take_up $net
  }
}

# STRAPS AT THE RAILS' ENDS (CLOSE_STUB_REACH, um; flow/common/stub_straps.tcl). The VDD strap stands
# 0.3 um in from the rails' end, the VSS strap one strap pair's spacing further in, as in the grid.
if {$::env(CLOSE_STUB_REACH) ne ""} {
  set shapes {}
  foreach {name inset} {VDD 0.3 VSS 0.492} {
    set shapes [concat $shapes [stub_straps $name $::env(CLOSE_STUB_REACH) $inset]]
  }
  set crossing [nets_near_shapes $shapes $::env(CLOSE_STRAP_CLEARANCE)]
  puts "CLOSE STUB STRAPS: [llength $crossing] signal nets on or beside them taken up"
  foreach net $crossing {
    take_up $net
  }
}

# The global router starts from the guides in the database, with the grid as it now stands.
global_routing_layers
global_route -start_incremental

# PINS ON TRACKS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set moved {}
    set shift 0
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        error "no tracks on [$layer getName] for the pin of [$bterm getName]"
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      set nearest ""
      foreach track $tracks {
        if {$nearest eq "" || abs($track - $center) < abs($nearest - $center)} {
          set nearest $track
        }
      }
      set delta [expr {$nearest - $center}]
      if {$delta != 0} {
        set shift $delta
      }
      lappend moved [list $layer [$layer getDirection] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $delta]
    }
    if {$shift == 0} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach box $moved {
      lassign $box layer direction x0 y0 x1 y1 delta
      if {$direction eq "HORIZONTAL"} {
        odb::dbBox_create $pin $layer $x0 [expr {$y0 + $delta}] $x1 [expr {$y1 + $delta}]
      } else {
        odb::dbBox_create $pin $layer [expr {$x0 + $delta}] $y0 [expr {$x1 + $delta}] $y1
      }
      puts [format "CLOSE PIN %s on %s moved %d nm onto its track" [$bterm getName] [$layer getName] $delta]
    }
    $pin setPlacementStatus $status
    take_up [$bterm getNet]
  }
}

# COPIES OF CLOCK BUFFERS
set added {}
dict for {name sinks} $over {
  set driver [$block findInst $name]
  set master [$driver getMaster]
  if {[$driver findITerm A] eq "NULL" || [$driver findITerm Y] eq "NULL"} {
    error "clock driver $name is not a buffer with A and Y"
  }
  set input [[$driver findITerm A] getNet]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  # The other sinks of the leaf go with them where they stand nearer the copy than the buffer.
  set driver_box [$driver getBBox]
  set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set net [[$driver findITerm Y] getNet]
  set moving {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sx [expr {([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[lsearch -exact $sinks $iterm] >= 0 || abs($sx - $x) + abs($sy - $y) < abs($sx - $dx) + abs($sy - $dy)} {
      lappend moving $iterm
    }
  }
  set copy_name "clkclose_$name"
  set copy [odb::dbInst_create $block $master $copy_name]
  set copy_net [odb::dbNet_create $block "clkclosenet_$name"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $copy_net
  foreach iterm $moving {
    take_up [$iterm getNet]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  lappend added $copy
  take_up $input
  take_up $copy_net
  puts [format "CLOSE CLOCK %s: %d sinks to %s at (%.1f, %.1f)" $name [llength $moving] $copy_name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# PLACEMENT AND ROUTE
# Only the copies move; every other cell is locked while they are legalised.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $added]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The global router routes again the nets whose connections change. A net that only lost its wire
# is marked by taking one of its sinks off and putting it back, so that it gets new guides around
# the new straps, and the port net a guide to its moved pin.
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
puts "CLOSE: wires of [dict size $touched] nets taken up"
dict for {name net} $touched {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set file [open $build/$::env(CLOSE_TO).cells w]
foreach inst $added {
  set box [$inst getBBox]
  puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $file
route_eco $::env(CLOSE_TO)
finish_eco $::env(CLOSE_TO)
