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

# A square core. Sizes snap to 0.432 um across (sites and M5 tracks) and 2.16 um up (rows
# and M4 tracks). A given core size holds an outline fixed at RTL freeze.
if {$::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_area [expr {$area / $::env(UTILIZATION)}]
  set core_width [expr {0.432 * round(sqrt($core_area) / 0.432)}]
  set core_height [expr {2.16 * round($core_area / $core_width / 2.16)}]
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

puts [format "cell and macro area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $area $core_width $core_height $die_width $die_height [expr {100.0 * $area / ($core_width * $core_height)}]]

# REGISTER FILES
# The four price banks stand in a row at the centre, bank 0 to the west, between the
# candidate inputs and the merge and staging ports. Their pins are on the west edge, so
# each faces a channel of its own for its read-modify-write pipeline.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]

set channel 10.0
set bank_width [ord::dbu_to_microns [[[lindex $banks 0 1] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0 1] getMaster] getHeight]]
set row_width [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $channel}]
set x [expr {$margin + ($core_width - $row_width) / 2 + $channel / 2}]
# Pins sit on M4 tracks only when the origin is on a multiple of 0.048 um.
set y [expr {0.048 * round(($margin + ($core_height - $bank_height) / 2) / 0.048)}]
foreach entry $banks {
  set inst [lindex $entry 1]
  set left [expr {0.054 * round($x / 0.054)}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f R0" [$inst getName] $left $y]
  set x [expr {$x + $bank_width + $channel}]
}

# TAPS
# Rows stop 2 um short of every bank, which keeps cells out of its pin side.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 \
  -halo_width_y 2

# PINS
# Lanes 0 and 1 arrive from the north and lanes 2 and 3 from the east. Each bus keeps the
# lane's own order: ways 0 and 1, the request fields, ways 2 and 3. The two northern buses are
# interleaved bit by bit over the whole edge, so each bit drops straight from its lanes. Side by
# side, each bus had to close up into half the edge, and the channel under lane 0 overflowed
# where both buses crossed it sideways (run G4).
proc candidate_bus {lane} {
  set bus cand${lane}
  set ways {}
  for {set way 0} {$way < 4} {incr way} {
    lappend ways [concat \
      [bus_bits ${bus}_hit $way $way] \
      [bus_bits ${bus}_lid [expr {10 * $way}] [expr {10 * $way + 9}]] \
      [bus_bits ${bus}_data [expr {64 * $way}] [expr {64 * $way + 63}]]]
  }
  return [concat [lindex $ways 0] [lindex $ways 1] \
    ${bus}_valid [bus_bits ${bus}_tag] [bus_bits ${bus}_sid] \
    [lindex $ways 2] [lindex $ways 3]]
}

set north {}
foreach first [candidate_bus 0] second [candidate_bus 1] {
  lappend north $first $second
}
place_edge_pins top $north 0.0 1.0
place_edge_pins right [candidate_bus 3] 0.0 0.5
place_edge_pins right [candidate_bus 2] 0.5 1.0

# Staging and long-only records go south to the output side, with the clock, reset and scan.
set south [concat stg_read_valid [bus_bits stg_read_sid] stg_read_ready \
  stg_data_valid [bus_bits stg_data_record] \
  core_clk core_rst_n scan_en scan_mode [bus_bits scan_in] [bus_bits scan_out] \
  stg_fused_valid [bus_bits stg_fused_sid] [bus_bits stg_fused_record] stg_fused_ready \
  lng_valid [bus_bits lng_record] lng_ready]
place_edge_pins bottom $south 0.0 1.0

# Rebids, control and status go west to the dispatcher and the frame sequencer.
set west [concat ctl_clear ctl_ready ctl_scan_credit rbd_credit rbd_valid [bus_bits rbd_sid] rbd_ready \
  [bus_bits sts_fused_count] [bus_bits sts_rebid_count] [bus_bits sts_gated_count]]
place_edge_pins left $west 0.0 1.0

set placed [expr {4 * [llength [candidate_bus 0]] + [llength $south] + [llength $west]}]
if {$placed != [llength [$block getBTerms]]} {
  error "$placed of [llength [$block getBTerms]] ports are placed"
}

write_db $::env(BUILD)/2_floorplan.odb
