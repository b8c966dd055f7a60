set input $::env(BUILD)/1_synth.v
source flow/common/load.tcl
source flow/common/pins.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# OUTLINE
# Flops are counted at the size of their scan twins, which replace them before placement.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Height over width, so that two lanes stack in one quadrant. Sizes snap to 0.432 um across
# (sites and M5 tracks) and 2.16 um up (rows and M4 tracks).
set aspect 0.528
set core_area [expr {$area / $::env(UTILIZATION)}]
set core_width [expr {0.432 * round(sqrt($core_area / $aspect) / 0.432)}]
set core_height [expr {2.16 * round($core_area / $core_width / 2.16)}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

puts [format "cell and macro area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $area $core_width $core_height $die_width $die_height]

# SRAMS
# One way SRAM in the north-east corner of each quarter, flush with the north edge of the core.
# The pins are on the west edge, so each faces the quarter's logic channel, and the way's
# pipeline sits in that channel and below the SRAM. The east one closes the core's corner.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]

set quarter [expr {$core_width / [llength $srams]}]
set way 0
foreach entry $srams {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  set right [expr {$margin + ($way + 1) * $quarter}]
  set x [expr {0.054 * floor(($right - [ord::dbu_to_microns [$master getWidth]]) / 0.054)}]
  # Pins sit on M4 tracks only when the origin is on a multiple of 0.048 um.
  set y [expr {0.048 * floor(($margin + $core_height - [ord::dbu_to_microns [$master getHeight]]) / 0.048)}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f R0" [$inst getName] $x $y]
  incr way
}

# TAPS
# Rows stop 2 um short of every SRAM, which keeps cells out of its pin side.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 \
  -halo_width_y 2

# PINS
# All on the south edge, in the order of the SRAM columns above them: each way's candidate
# outputs sit under its own SRAM, with the request inputs and the shared ports between them.
set candidates {}
for {set way 0} {$way < [llength $srams]} {incr way} {
  lappend candidates [concat \
    [bus_bits cand_hit $way $way] \
    [bus_bits cand_lid [expr {10 * $way}] [expr {10 * $way + 9}]] \
    [bus_bits cand_data [expr {64 * $way}] [expr {64 * $way + 63}]]]
}

set queries [concat qry_valid [bus_bits qry_tag] [bus_bits qry_sid] [bus_bits qry_record]]
set inserts [concat ins_valid [bus_bits ins_id] [bus_bits ins_record]]
set overflow [concat ins_overflow_valid [bus_bits ins_overflow_record]]
set shared [concat cand_valid [bus_bits cand_tag] [bus_bits cand_sid] \
  core_clk core_rst_n ctl_clear scan_en scan_mode [bus_bits scan_in] [bus_bits scan_out] \
  [bus_bits cfg_lane] [bus_bits cfg_range_shift] [bus_bits cfg_azimuth_shift] \
  [bus_bits cfg_weight_range] [bus_bits cfg_weight_velocity] [bus_bits cfg_weight_azimuth] \
  [bus_bits cfg_gate]]

set order [concat $queries [lindex $candidates 0] $inserts [lindex $candidates 1] $shared \
  [lindex $candidates 2] $overflow [lindex $candidates 3]]
if {[llength [lsort -unique $order]] != [llength [$block getBTerms]]} {
  error "[llength $order] of [llength [$block getBTerms]] ports are in the pin order"
}
place_edge_pins bottom $order 0.0 1.0

write_db $::env(BUILD)/2_floorplan.odb
