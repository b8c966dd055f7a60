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
proc global_routing_layers {} {
  set bottom $::env(MIN_ROUTING_LAYER)
  set top $::env(MAX_ROUTING_LAYER)
  if {[info exists ::env(GRT_GUARD_LAYER)] && $::env(GRT_GUARD_LAYER) ne ""} {
    set guard $::env(GRT_GUARD_LAYER)
    set_routing_layers -signal $bottom-$guard -clock M4-$top
    set_global_routing_layer_adjustment $guard 1.0
  }
  set_global_routing_layer_adjustment $bottom 0.35
  set_global_routing_layer_adjustment M3-$top 0.25
  if {$::env(GRT_TOP_ADJUSTMENT) ne ""} {
    set_global_routing_layer_adjustment $top $::env(GRT_TOP_ADJUSTMENT)
  }
}

# Back to the signal layers, for the detailed router after a global route in the same session.
proc detailed_routing_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
}
