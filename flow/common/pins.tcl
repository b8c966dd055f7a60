# The pin placer reports every snap to a track.
suppress_message PPL 70

# Spread the named ports evenly along one edge of the die, in the order given, between two
# fractions of its length. The pin placer moves each onto the nearest free track.
proc place_edge_pins {edge names from to} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  if {$edge in {bottom top}} {
    set length $width
    set layer M5
    set size {0.024 0.192}
  } else {
    set length $height
    set layer M4
    set size {0.192 0.024}
  }
  set count [llength $names]
  set step [expr {($to - $from) * $length / $count}]
  set position [expr {$from * $length + $step / 2}]
  foreach name $names {
    switch $edge {
      bottom { set location [list $position 0] }
      top    { set location [list $position $height] }
      left   { set location [list 0 $position] }
      right  { set location [list $width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Port names of one bus, lowest bit first, or of a range of its bits.
proc bus_bits {bus {low ""} {high ""}} {
  if {$low eq ""} {
    set prefix "$bus\["
    set indices {}
    foreach term [[ord::get_db_block] getBTerms] {
      set name [$term getName]
      set index [string range $name [string length $prefix] end-1]
      if {[string first $prefix $name] == 0 && [string is integer -strict $index]} {
        lappend indices $index
      }
    }
    if {![llength $indices]} {
      return [list $bus]
    }
    set low [tcl::mathfunc::min {*}$indices]
    set high [tcl::mathfunc::max {*}$indices]
  }
  set names {}
  for {set index $low} {$index <= $high} {incr index} {
    lappend names "$bus\[$index\]"
  }
  return $names
}
