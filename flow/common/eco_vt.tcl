# The routed database's last slews: drivers over the limit less a margin take a faster Vt of the
# same footprint, so no cell moves and no wire is routed again.
set input $::env(BUILD)/$::env(VT_FROM).odb
source flow/common/load.tcl
source flow/common/constraints.tcl
source flow/common/reports.tcl

set build $::env(BUILD)
set block [ord::get_db_block]

# PARASITICS
set ::clock_tree_built 1
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/$::env(VT_FROM).spef
}
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/$::env(VT_FROM).spef
}

# LIMIT
# The ECO's slew repair left INVx1 and INVx2 drivers of long resistive nets just over 0.32 ns at
# sign-off, whose extraction this stage's reads to within 0.1 ps (run G15).
set file [open $::env(DFF_LIBERTY)]
set kit [read $file]
close $file
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $kit -> kit_limit]} {
  error "$::env(DFF_LIBERTY) gives no default_max_transition"
}
set limit [expr {$kit_limit * (1.0 - $::env(ECO_VT_SLEW_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]
puts [format "VT SWAP limit %.1f ps (%.1f ps less %s%%)" $limit $kit_limit $::env(ECO_VT_SLEW_MARGIN)]

# SWAP
# Vt names run from slowest to fastest. A driver that is a partition pin or a port is left to the
# repeaters and reported.
set vt_order {R L SL}
proc faster_vt {master vt_order} {
  if {![regexp {^(.*_ASAP7_75t_)(\w+)$} [$master getName] -> base vt]} {
    return ""
  }
  set index [lsearch -exact $vt_order $vt]
  if {$index < 0 || $index == [llength $vt_order] - 1} {
    return ""
  }
  set faster [[ord::get_db] findMaster $base[lindex $vt_order [expr {$index + 1}]]]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
    return ""
  }
  return $faster
}

proc over_limit {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {![llength $pins] && [sta::max_slew_violation_count] > 0} {
    error "slew violations reported but none read from the report"
  }
  return $pins
}

set hold_before [sta::worst_slack -min]
set swapped 0
set left {}
for {set round 0} {$round < 2} {incr round} {
  set drivers {}
  set left {}
  foreach name [over_limit slow] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend left $name
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {$pin eq ""} {
      lappend left $name
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      lappend left $name
      continue
    }
    dict set drivers [get_full_name $cell] $name
  }
  set changed 0
  dict for {name pin} $drivers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [$inst getMaster]
    set faster [faster_vt $master $vt_order]
    if {$faster eq ""} {
      lappend left $pin
      continue
    }
    puts "VT SWAP $name [$master getName] to [$faster getName] for $pin"
    replace_cell [get_cells $name] [lindex [get_lib_cells [$faster getName]] 0]
    incr swapped
    incr changed
  }
  if {!$changed} {
    break
  }
}
set left [lsort -unique $left]
puts "VT SWAP $swapped cells swapped, [llength $left] pins over the limit left"
foreach pin [lrange $left 0 19] {
  puts "VT SWAP left $pin"
}

# CHECKS
# A faster driver shortens the paths through it, so hold is read again.
set failures {}
set hold_after [sta::worst_slack -min]
puts [format "VT SWAP worst hold slack %.1f ps before, %.1f ps after" $hold_before $hold_after]
if {$hold_after < 0 && $hold_after < $hold_before} {
  lappend failures [format "hold %.1f ps after the swaps, %.1f ps before" $hold_after $hold_before]
}
write_db $build/9_vt.odb
finish_stage $failures
