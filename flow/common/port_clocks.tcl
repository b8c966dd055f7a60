# PORT REGISTER CLOCKS
# Port budgets count from the mean clock arrival of the registers, so the registers on port paths
# must stand near that mean. The tree builder balances its sinks against each other and not
# against a mean that the gated branches set. In run S3 the gate of the 128 merged-output
# registers hung on an early leaf and clocked them 67 ps ahead of the mean at SS, where 53.6 ps is
# allowed. Placement parasitics did not show it, so the branches are balanced on the extracted
# routed database. A branch whose port registers are early gets buffers in front of its clock gate,
# or in front of the registers themselves where no gate is between them and the leaf.
# Arrivals are sign-off's own measure, midway between early and late, at the slow corner.

# The registers that data ports reach, or that reach data ports, on the clock.
proc port_register_clock_pins {clock} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_|.*rst)} [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend outputs $port
    }
  }
  set found {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $path endpoint_clock] ne "" && [get_name [get_property $path endpoint_clock]] eq $clock} {
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
      if {$clock_pin ne ""} {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[get_property $path startpoint_clock] ne "" && [get_name [get_property $path startpoint_clock]] eq $clock} {
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
      if {$clock_pin ne ""} {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  return [dict keys $found]
}

# The clock gate above a register, or its leaf net where there is none.
proc clock_branch {clock_pin} {
  set net [[sta::sta_to_db_pin [get_pins $clock_pin]] getNet]
  set leaf $net
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$inst getName]]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list leaf [$leaf getName]]
}

# The clock gate of a branch, or the buffer that drives its leaf, and the buffers above, nearest first.
proc branch_drivers {kind name} {
  set block [ord::get_db_block]
  if {$kind eq "gate"} {
    set inst [$block findInst $name]
    set drivers [list $inst]
    set net [[$inst findITerm CLK] getNet]
  } else {
    set drivers {}
    set net [$block findNet $name]
  }
  while {$net ne "NULL" && [llength $drivers] < 4} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend drivers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $drivers
}

# The next larger clock gate or buffer of the same Vt. Clock gates are kept from synthesis and
# repair, so they are sized here by name.
proc clock_cell_next_size {master} {
  set name [$master getName]
  if {[regexp {^ICGx(\d+)_ASAP7_75t_(\w+)$} $name -> size vt]} {
    foreach larger {2 3 4 5} {
      if {$larger > $size} {
        set candidate [[ord::get_db] findMaster ICGx${larger}_ASAP7_75t_$vt]
        if {$candidate ne "NULL"} {
          return $candidate
        }
      }
    }
    return ""
  }
  return [next_size $master]
}

proc port_register_latencies {clock corner pins} {
  lassign [::clock_arrival::measure $clock] name latencies means
  set wanted {}
  foreach pin $pins {
    dict set wanted $pin 1
  }
  set found {}
  dict for {register corners} $latencies {
    set pin [get_full_name $register]
    if {[dict exists $wanted $pin]} {
      dict set found $pin [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return [list [expr {[dict get $means $corner] * 1e12}] $found]
}

proc balance_port_clocks {clock corner window} {
  set pins [port_register_clock_pins $clock]
  set branches {}
  foreach pin $pins {
    dict lappend branches [clock_branch $pin] $pin
  }
  lassign [port_register_latencies $clock $corner $pins] mean latencies
  set gates {}
  foreach pin $pins {
    if {![dict exists $latencies $pin] && [string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects [get_pins $pin]]] name]]} {
      lappend gates [get_full_name [get_cells -of_objects [get_pins $pin]]]
    }
  }
  set branches [dict map {branch members} $branches {
    lmap pin $members {expr {[dict exists $latencies $pin] ? $pin : [continue]}}
  }]
  set branches [dict filter $branches script {branch members} {expr {[llength $members] > 0}}]
  set pins [dict keys $latencies]
  puts [format "PORT CLOCKS %d port registers on %d branches, register mean %.1f ps" \
    [llength $pins] [dict size $branches] $mean]
  set count 0
  dict for {branch members} $branches {
    lassign $branch kind name
    set early [tcl::mathfunc::min {*}[lmap pin $members {dict get $latencies $pin}]]
    set late [tcl::mathfunc::max {*}[lmap pin $members {dict get $latencies $pin}]]
    if {$early >= $mean - $window} {
      continue
    }
    if {$kind eq "gate"} {
      set loads [get_pins $name/CLK]
      set inst [sta::sta_to_db_inst [get_cells $name]]
    } else {
      set loads [get_pins $members]
      set inst [[sta::sta_to_db_pin [get_pins [lindex $members 0]]] getInst]
    }
    set location [lmap value [$inst getLocation] {expr {$value / 1000.0}}]
    set buffers 0
    while {$early < $mean - $window && $late < $mean + $window && $buffers < 8} {
      incr count
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name portclk_$count \
        -net_name portclk_net_$count -location $location
      incr buffers
      lassign [port_register_latencies $clock $corner $members] mean branch_latencies
      set times [dict values $branch_latencies]
      if {![llength $times]} {
        error "no clock arrival at the port registers of $name after buffering"
      }
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
    }
    puts [format "PORT CLOCKS %-4s %-40s %3d registers, %d buffers, %.1f to %.1f ps" \
      $kind $name [llength $members] $buffers $early $late]
  }

  # LATE BRANCHES
  # A branch that reaches its port registers after the window gets its clock gate and then the
  # buffers above it sized up, a step at a time, as long as each step brings its latest register
  # earlier and keeps its earliest inside the window.
  dict for {branch members} $branches {
    lassign $branch kind name
    lassign [port_register_latencies $clock $corner $members] mean latencies
    set times [dict values $latencies]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    if {$late <= $mean + $window} {
      continue
    }
    set before $late
    set sized 0
    foreach inst [branch_drivers $kind $name] {
      while {$late > $mean + $window && $sized < 8} {
        set master [$inst getMaster]
        set bigger [clock_cell_next_size $master]
        if {$bigger eq ""} {
          break
        }
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells [$bigger getName]] 0]
        lassign [port_register_latencies $clock $corner $members] new_mean latencies
        set times [dict values $latencies]
        set new_early [tcl::mathfunc::min {*}$times]
        set new_late [tcl::mathfunc::max {*}$times]
        if {$new_late > $late - 0.5 || $new_early < $new_mean - $window} {
          replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells [$master getName]] 0]
          break
        }
        set mean $new_mean
        set early $new_early
        set late $new_late
        incr sized
      }
    }
    puts [format "PORT CLOCKS late %-4s %-40s %3d registers, %d cells sized up, latest %.1f -> %.1f ps (mean %.1f)" \
      $kind $name [llength $members] $sized $before $late $mean]
  }

  lassign [port_register_latencies $clock $corner $pins] mean latencies
  set times [dict values $latencies]
  puts [format "PORT CLOCKS %d port registers from %.1f to %.1f ps, register mean %.1f ps" \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]

  # A clock gate whose enable comes from a port counts its setup from its own clock pin, which
  # the tree puts near the root. Such a gate gets buffers in front of it until its enable meets
  # setup with PORT_GATE_MARGIN to spare, as long as its registers stay inside the window.
  foreach gate $gates {
    set inst [sta::sta_to_db_inst [get_cells $gate]]
    set location [lmap value [$inst getLocation] {expr {$value / 1000.0}}]
    set buffers 0
    while {$buffers < 8} {
      set paths [find_timing_paths -to [get_pins $gate/ENA] -path_delay max]
      if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $::env(PORT_GATE_MARGIN)} {
        break
      }
      incr count
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $gate/CLK] -buffer_name portclk_$count \
        -net_name portclk_net_$count -location $location
      incr buffers
    }
    set paths [find_timing_paths -to [get_pins $gate/ENA] -path_delay max]
    puts [format "PORT CLOCKS gate %-40s enable, %d buffers, setup %.1f ps" $gate $buffers \
      [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]]
  }
}
