# FRONT REPEATERS
# A partition's outputs are driven by the small buffers that its own repair sized for the 4 fF of
# its constraints. At the top the candidate buses of u_lane3 and u_lane1 then run 100 to 390 um
# from such a driver, and on the routed top 507 partition pins stood over the kit's 0.32 ns, up to
# 1.029 ns at u_assoc/cand3_data[251] (run S9). Each partition output whose net has a pin over the
# slew limit on the routed extraction gets a strong buffer in front of its pin, outside the
# partition's edge, where the top has rows along every pin edge. The partition's driver then sees a
# stub, and the repair that follows buffers what the wire alone still leaves over the limit.
#
# Sourced by the first ECO round with the routed extraction read; returns the buffers it inserted.
source flow/common/partition_clocks.tcl

proc front_repeater_pins {corner} {
  set block [ord::get_db_block]
  set pins {}
  foreach name [slew_violators $corner] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![[$inst getMaster] isBlock] || [string match fakeram_* [[$inst getMaster] getName]]} {
      continue
    }
    dict set pins [get_full_name $driver] $driver
  }
  return [dict values $pins]
}

proc insert_front_repeaters {corner cell} {
  set block [ord::get_db_block]
  set count 0
  set buffers {}
  foreach driver [front_repeater_pins $corner] {
    set net [get_nets -of_objects $driver]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set iterm [$inst findITerm [get_property $driver lib_pin_name]]
    if {$iterm eq "NULL"} {
      error "[get_full_name $driver] has no terminal in the database"
    }
    incr count
    set location [buffer_location $inst $iterm]
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name front_$count \
      -net_name front_net_$count -location $location
    lappend buffers front_$count
  }
  puts "FRONT REPEATERS $count partition outputs buffered with $cell"
  return $buffers
}
