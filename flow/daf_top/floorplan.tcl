set input $::env(BUILD)/1_synth.v
source flow/common/load.tcl

set block [ord::get_db_block]

# OUTLINE
# Three equal quadrants of an L. A quadrant is as wide as a lane beside half a channel and as tall
# as the south-east stack: south strip, u_lane3, the back channel, u_lane2 and the notch strip.
set lane [[ord::get_db] findMaster daf_lane]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set margin $::env(CORE_MARGIN)
set edge_gap [expr {$margin + $::env(MACRO_HALO)}]
set quadrant_width [expr {0.054 * ceil(($::env(CHANNEL) / 2 + $lane_width + $edge_gap) / 0.054)}]
set quadrant_height [expr {0.27 * ceil((2 * $::env(STRIP) + 2 * $lane_height + $::env(BACK_CHANNEL)) / 0.27)}]
set die_width [expr {2 * $quadrant_width}]
set die_height [expr {2 * $quadrant_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

puts [format "die %.3f x %.3f um, quadrants %.3f x %.3f um" $die_width $die_height $quadrant_width $quadrant_height]

# NOTCH
# The north-east quarter is the safety island's lockstep MCU and lies outside our outline. It gets
# no rows, a hard placement blockage and an obstruction on every routing layer, so nothing of ours
# is placed or routed there. The row just below it goes too, because that row's top rail would lie
# half in the obstruction and lose its vias.
set notch_x [ord::microns_to_dbu $quadrant_width]
set notch_y [ord::microns_to_dbu $quadrant_height]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_y || [$box xMax] <= $notch_x} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($notch_x - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

create_blockage -region [list $quadrant_width $quadrant_height $die_width $die_height]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y \
      [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
  }
}

source flow/daf_top/partitions.tcl
source flow/daf_top/pins.tcl

write_db $::env(BUILD)/2_floorplan.odb
