# STRAPS AT THE RAILS' ENDS
# The grid's M5 straps stand at a fixed pitch, so a row that ends just past a strap, beside a macro's
# halo, feeds the end of its rails through the rails alone. In S12's top the rows east of the second
# staging SRAM start 0.37 um east of a VSS strap and reach the next one 10.3 um further on; the tree's
# clock buffers on that stretch read the top's worst VSS drop at SS, 2.29% of the supply once the M7
# straps over the partitions were doubled (run I3).
#
# stub_straps puts an M5 strap across the rails of net within inset um of each rail end that lies
# more than reach um from the nearest M5 strap of the net crossing that rail. The strap spans the
# rails that end there, runs on to the nearest M6 strap of the net within one strap pitch, and takes
# the vias of the grid's own straps: the stack from M2 to M5 at each rail, M5 to M6 at each M6 strap
# of the net that it crosses.
# It returns the new shapes, each as {layer xMin yMin xMax yMax} in database units.

proc grid_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# The grid's own via from layer to the layer above, taken from a strap of the net on M5.
proc grid_via {net bottom} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne $bottom} {
        continue
      }
      # The via of a 0.12 um M5 strap: its footprint is no wider than the strap.
      if {[$box xMax] - [$box xMin] <= 120} {
        return $via
      }
    }
  }
  error "[$net getName] has no grid via from $bottom to fit an M5 strap"
}

proc stub_straps {net_name reach inset} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set inset [expr {round($inset * $dbu)}]
  set net [$block findNet $net_name]
  set rails [grid_boxes $net M2]
  set straps [grid_boxes $net M5]
  set m6 [grid_boxes $net M6]
  set width 120
  set pitch [expr {round($::env(STRAP_PITCH) * $dbu)}]

  # Rail ends, grouped by side and position.
  set ends {}
  foreach rail $rails {
    lassign $rail x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    set crossing {}
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
        lappend crossing [expr {($sx0 + $sx1) / 2}]
      }
    }
    if {![llength $crossing]} {
      set left [expr {$x1 - $x0}]
      set right $left
    } else {
      set left [expr {[tcl::mathfunc::min {*}$crossing] - $x0}]
      set right [expr {$x1 - [tcl::mathfunc::max {*}$crossing]}]
    }
    if {$left > $reach} {
      dict lappend ends [list west [expr {$x0 + $inset}]] $y
    }
    if {$right > $reach} {
      dict lappend ends [list east [expr {$x1 - $inset}]] $y
    }
  }

  set shapes {}
  set m5 [$tech findLayer M5]
  set vias [lmap bottom {M2 M3 M4} {grid_via $net $bottom}]
  set top_via [grid_via $net M5]
  # Both nets' M5 supply shapes, which a new strap keeps 0.072 um from, as the grid's pairs do.
  set taken {}
  foreach name {VDD VSS} {
    set taken [concat $taken [grid_boxes [$block findNet $name] M5]]
  }
  # Rails that end at one place form runs, cut where a rail of the net is missing between two.
  set runs {}
  set rail_pitch [expr {round(0.54 * $dbu)}]
  dict for {key ys} $ends {
    set run {}
    foreach y [lsort -integer $ys] {
      if {[llength $run] && $y - [lindex $run end] > $rail_pitch + 10} {
        lappend runs [list $key $run]
        set run {}
      }
      lappend run $y
    }
    lappend runs [list $key $run]
  }
  foreach entry $runs {
    lassign $entry key ys
    lassign $key side center
    set low [lindex $ys 0]
    set high [lindex $ys end]
    # The strap moves inwards, a strap pair's pitch at a time, until it clears the straps there. It
    # runs on to the nearest M6 strap of the net across its line, within one strap pitch of its rails.
    set step [expr {$side eq "west" ? 384 : -384}]
    set placed 0
    for {set try 0} {$try < 4} {incr try} {
      set x0 [expr {$center - $width / 2}]
      set x1 [expr {$x0 + $width}]
      set landing ""
      set best ""
      foreach strap $m6 {
        lassign $strap mx0 my0 mx1 my1
        if {$mx0 > $x0 || $mx1 < $x1} {
          continue
        }
        set my [expr {($my0 + $my1) / 2}]
        set distance [expr {$my < $low ? $low - $my : ($my > $high ? $my - $high : 0)}]
        if {$distance <= $pitch && ($best eq "" || $distance < $best)} {
          set best $distance
          set landing [list $my $my0 $my1]
        }
      }
      set bottom [expr {$low - 60}]
      set top [expr {$high + 60}]
      if {$landing ne ""} {
        lassign $landing my my0 my1
        set bottom [expr {min($bottom, $my0)}]
        set top [expr {max($top, $my1)}]
      }
      set clear 1
      foreach box $taken {
        lassign $box tx0 ty0 tx1 ty1
        if {$x1 + 72 > $tx0 && $x0 - 72 < $tx1 && $top + 72 > $ty0 && $bottom - 72 < $ty1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set placed 1
        break
      }
      incr center $step
    }
    if {!$placed} {
      error "no room for a strap at the $side end of [llength $ys] $net_name rails near x [expr {double($center) / $dbu}] um"
    }
    lappend taken [list $x0 $bottom $x1 $top]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $m5 $x0 $bottom $x1 $top STRIPE
    lappend shapes [list M5 $x0 $bottom $x1 $top]
    foreach y $ys {
      foreach via $vias {
        odb::dbSBox_create $swire $via $center $y STRIPE
      }
      foreach layer {M2 M3 M4} {
        lappend shapes [list $layer [expr {$center - 80}] [expr {$y - 40}] [expr {$center + 80}] [expr {$y + 40}]]
      }
    }
    # The strap lands on every M6 strap of the net that it crosses.
    set landings 0
    foreach strap $m6 {
      lassign $strap mx0 my0 mx1 my1
      if {$mx0 <= $x0 && $mx1 >= $x1 && $my0 >= $bottom && $my1 <= $top} {
        odb::dbSBox_create $swire $top_via $center [expr {($my0 + $my1) / 2}] STRIPE
        incr landings
      }
    }
    puts [format "STUB STRAP %s %s at x %.3f um, %d rails from y %.3f to %.3f um, on %d M6 straps" $net_name \
      $side [expr {double($center) / $dbu}] [llength $ys] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] \
      $landings]
  }
  return $shapes
}

# The signal nets with a wire or a via landing within clearance (database units) of a shape.
# shapes: {layer xMin yMin xMax yMax} each.
proc nets_near_shapes {shapes clearance} {
  set block [ord::get_db_block]
  # The shapes are looked up by layer and by bins of 2 um.
  set bin 2000
  set by_layer {}
  set bins {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    dict set by_layer $layer 1
    for {set i [expr {($x0 - $clearance) / $bin}]} {$i <= ($x1 + $clearance) / $bin} {incr i} {
      for {set j [expr {($y0 - $clearance) / $bin}]} {$j <= ($y1 + $clearance) / $bin} {incr j} {
        dict lappend bins "$layer $i $j" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous {}
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      set boxes {}
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
          $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {[dict exists $by_layer $layer]} {
          if {[llength $previous]} {
            lassign $previous px py
            lappend boxes [list $layer [expr {min($px, $x) - 16}] [expr {min($py, $y) - 16}] \
              [expr {max($px, $x) + 16}] [expr {max($py, $y) + 16}]]
          } else {
            lappend boxes [list $layer [expr {$x - 40}] [expr {$y - 40}] [expr {$x + 40}] [expr {$y + 40}]]
          }
        }
        set previous [list $x $y]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {[llength $previous]} {
          lassign $previous x y
          foreach end [list $bottom $top] {
            if {[dict exists $by_layer $end]} {
              lappend boxes [list $end [expr {$x - 40}] [expr {$y - 40}] [expr {$x + 40}] [expr {$y + 40}]]
            }
          }
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
      foreach box $boxes {
        lassign $box box_layer x0 y0 x1 y1
        for {set i [expr {$x0 / $bin}]} {!$hit && $i <= $x1 / $bin} {incr i} {
          for {set j [expr {$y0 / $bin}]} {!$hit && $j <= $y1 / $bin} {incr j} {
            if {![dict exists $bins "$box_layer $i $j"]} {
              continue
            }
            foreach shape [dict get $bins "$box_layer $i $j"] {
              lassign $shape sx0 sy0 sx1 sy1
              if {$x1 + $clearance > $sx0 && $x0 - $clearance < $sx1 && $y1 + $clearance > $sy0 && $y0 - $clearance < $sy1} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}
