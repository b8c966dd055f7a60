# ROUTING LAYERS FOR THE GLOBAL ROUTER
# M2 carries the cells' pins and the rails' vias, so it keeps more of its tracks free.
#
# The global router counts a layer over a hardened block as blocked when the block obstructs the
# layer below it and the layer is the top one that it may route on: over the partitions, whose
# abstracts obstruct M1 to M6, a top that routes up to M7 then has no vertical track at all, and
# every bus that crosses a lane overflowed (run G1). A level with GRT_GUARD_LAYER names the layer
# above its top signal layer. The global router may use it, with all of its tracks taken away, so
# no guide lands on it. The detailed router takes the block's own routing layers, which every stage
# sets to the signal layers when it reads the database (flow/common/load.tcl).
proc global_routing_layer_range {} {
  if {[info exists ::env(GRT_GUARD_LAYER)] && $::env(GRT_GUARD_LAYER) ne ""} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(GRT_GUARD_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  }
}
proc global_routing_layers {} {
  set bottom $::env(MIN_ROUTING_LAYER)
  set top $::env(MAX_ROUTING_LAYER)
  global_routing_layer_range
  if {[info exists ::env(GRT_GUARD_LAYER)] && $::env(GRT_GUARD_LAYER) ne ""} {
    set_global_routing_layer_adjustment $::env(GRT_GUARD_LAYER) 1.0
  }
  set_global_routing_layer_adjustment $bottom 0.35
  set_global_routing_layer_adjustment M3-$top 0.25
  if {$::env(GRT_TOP_ADJUSTMENT) ne ""} {
    set_global_routing_layer_adjustment $top $::env(GRT_TOP_ADJUSTMENT)
  }
  if {[info exists ::env(GRT_STRIP_ADJUSTMENT)] && $::env(GRT_STRIP_ADJUSTMENT) ne ""} {
    strip_adjustment {*}$::env(GRT_STRIP_ADJUSTMENT)
  }
}

# A STRIP KEPT FOR ITS OWN NETS (GRT_STRIP_ADJUSTMENT = "instance side layers reduction")
# East of u_lane0 a 6 um strip runs between the lane and the notch. The global router took up to 232
# nets through it at once, on M3 and M5, and those it could not fit turned off M7 over the lane's
# east edge, where the top has no horizontal track (runs G27b, G30), while M7 over the rest of the
# lane carried 172 wires where it has room for some 2,000. The strip between the instance's side
# and the nearest partition or routing obstruction beyond it, over the instance's length, loses
# that share of its tracks on the layers named, so that wires passing by take M7 over the lane.
proc strip_adjustment {name side layers reduction} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "strip adjustment: no instance $name"
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set walls {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] && $other ne $inst} {
      lappend walls [$other getBBox]
    }
  }
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $::env(MAX_ROUTING_LAYER)} {
      lappend walls [$obstruction getBBox]
    }
  }
  set die [$block getDieArea]
  switch $side {
    east {
      set edge [$die xMax]
      foreach wall $walls {
        if {[$wall xMin] >= $x1 && [$wall yMin] < $y1 && [$wall yMax] > $y0} {
          set edge [expr {min($edge, [$wall xMin])}]
        }
      }
      set region [list $x1 $y0 $edge $y1]
    }
    west {
      set edge [$die xMin]
      foreach wall $walls {
        if {[$wall xMax] <= $x0 && [$wall yMin] < $y1 && [$wall yMax] > $y0} {
          set edge [expr {max($edge, [$wall xMax])}]
        }
      }
      set region [list $edge $y0 $x0 $y1]
    }
    default {
      error "strip adjustment: side $side is not east or west"
    }
  }
  set region [lmap v $region {ord::dbu_to_microns $v}]
  if {[lindex $region 2] - [lindex $region 0] > 12.5} {
    error "strip adjustment: the strip $side of $name, $region, is wider than a channel"
  }
  foreach layer $layers {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $reduction
  }
  puts "STRIP ADJUSTMENT $name $side: {$region} on $layers by $reduction"
}

# Back to the signal layers, for the detailed router after a global route in the same session.
proc detailed_routing_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
}
