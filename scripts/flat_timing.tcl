set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set work $::env(FLAT_WORK)
set partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_assoc}
set groups [concat $partitions top]

proc group_of {name} {
  set head [lindex [split $name /] 0]
  if {$head ne $name && $head in $::partitions} {
    return $head
  }
  return top
}

proc connected_pins {pin} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc carries_clock {pin} {
  foreach other [connected_pins $pin] {
    if {[$other is_leaf] && [sta::is_clock $other]} {
      return 1
    }
  }
  return 0
}

proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  set code [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$code || !$message} {
    error "read_spef $args $file failed $message"
  }
}

if {[catch {
  sta::set_thread_count $::env(FLAT_THREADS)

  # LIBRARIES
  # The kit's cells come first, so that their picoseconds are the session's unit. The SRAM
  # views are typical only and serve every corner.
  foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
  }

  # NETLISTS
  # Each partition is linked as its own netlist, never as its timing model, so paths run
  # through the hierarchy to the registers inside.
  foreach level {FLAT_LANE FLAT_ASSOC FLAT_TOP} {
    read_verilog $::env($level)/layout/final.v
  }
  link_design daf_top
  foreach instance $partitions {
    if {![get_property [get_cells $instance] is_hierarchical]} {
      error "$instance is not linked to its partition netlist"
    }
  }

  # Physical cells (taps, fillers) have no Liberty and link as black boxes. Any other cell
  # without a view would cut the paths through it.
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] ne "NULL"} {
      continue
    }
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] net] ne "NULL"} {
        error "[get_full_name $instance] ([get_property $instance ref_name]) has no Liberty view"
      }
    }
    $pins finish
  }

  # PARASITICS
  # The top goes first, since a partition's port nets join the top net's network at the
  # hierarchical pin. Each file is read once, before the SDC: at_mean_arrival times the clock
  # tree, and a second read would add the partitions' nets again.
  puts "FLAT SPEF BEGIN"
  read_parasitics $::env(FLAT_TOP)/parasitics/$corner.spef
  foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_parasitics $::env(FLAT_LANE)/parasitics/$corner.spef -path $instance
  }
  read_parasitics $::env(FLAT_ASSOC)/parasitics/$corner.spef -path u_assoc
  puts "FLAT SPEF END"

  # CONSTRAINTS
  # The SDC sees the variables of a sign-off session, and a built tree lets at_mean_arrival
  # measure the clock latency behind each port.
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $corner
  set ::SIGNOFF_ROLE $::env(FLAT_ROLE)
  foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::env($name) [set ::$name]
  }
  set ::clock_tree_built 1

  # The top's port budgets count from the register clock pins that the top's own sign-off chose,
  # which its effective constraints and the hand-off constraints name. Over the whole hierarchy
  # at_mean_arrival chooses another register, and where that one's clock leaves the top's tree at
  # the root, a hold check at a port loses the clock reconvergence credit that the top's sign-off
  # gives it (run F6: a register in u_lane2, and det_first into u_input.head_first read -2.4 ps at
  # FF). The SDC is therefore read with each at_mean_arrival replaced by the pin that the top's
  # sign-off chose for that mode and corner, and the whole hierarchy's choice goes to the report.
  set effective $::env(FLAT_TOP)/timing/$mode/$corner/effective.sdc
  if {![file readable $effective]} {
    error "the top's sign-off wrote no $effective"
  }
  set stream [open $effective]
  set text [read $stream]
  close $stream
  set contract [dict create]
  foreach {line clock pin} [regexp -all -inline {\n(?:set_input_delay|set_output_delay) [^\n]*-clock \[get_clocks \{([^\}]+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\][^\n]*} $text] {
    dict lappend contract $clock $pin
  }
  cd $::env(FLAT_ROOT)
  set stream [open sdc/daf_top_$mode.sdc]
  set text [read $stream]
  close $stream
  set calls [lsort -unique [regexp -all -inline {\[at_mean_arrival \w+\]} $text]]
  if {![llength $calls]} {
    error "sdc/daf_top_$mode.sdc calls no at_mean_arrival"
  }
  foreach call $calls {
    set clock [string range [lindex $call 1] 0 end-1]
    if {![dict exists $contract $clock]} {
      error "$effective gives $clock no reference pin"
    }
    set pins [lsort -unique [dict get $contract $clock]]
    if {[llength $pins] != 1} {
      error "$effective gives $clock [llength $pins] reference pins"
    }
    set pin [lindex $pins 0]
    if {[sta::find_pin $pin] eq "NULL"} {
      error "$clock reference pin $pin of the top's sign-off is not in the flat netlist"
    }
    set text [string map [list $call "\[list -clock $clock -reference_pin \[sta::find_pin {$pin}\]\]"] $text]
    puts "FLAT CONTRACT $clock $pin"
  }
  set flat_sdc $work/daf_top_$mode.sdc
  set stream [open $flat_sdc w]
  puts -nonewline $stream $text
  close $stream
  puts "FLAT SDC BEGIN"
  if {[catch {source $flat_sdc} message]} {
    error "$flat_sdc (sdc/daf_top_$mode.sdc with the top's reference pins): $message"
  }
  foreach call $calls {
    at_mean_arrival [string range [lindex $call 1] 0 end-1]
  }
  puts "FLAT SDC END"
  set_propagated_clock [all_clocks]
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # The top's SDC derates only its own SRAMs. The partitions' SDCs give theirs the same 10%,
  # which a flat session must add.
  set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only

  set_cmd_units -time ps -capacitance fF

  # Here at_mean_arrival averages every register of the hierarchy, where the top's own sign-off
  # sees only its own registers and leaves the SRAMs out. Both means, and the register that the
  # whole hierarchy's mean would choose, go to the report.
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    puts "FLAT REFERENCE $clock $pin"
  }
  dict for {clock pins} [::clock_arrival::latencies] {
    set all {}
    set own {}
    dict for {pin corners} $pins {
      set time [expr {[lindex [dict values $corners] 0] * 1e12}]
      lappend all $time
      if {[group_of [get_full_name $pin]] eq "top" && ![string match fake* [get_property [$pin instance] ref_name]]} {
        lappend own $time
      }
    }
    puts [format "FLAT MEAN %s %.1f %.1f" $clock [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
      [expr {[tcl::mathop::+ {*}$own] / max(1, [llength $own])}]]
  }

  # ANNOTATION
  # Every driver with a load must have its net in the parasitics. A driver with no load has
  # no wire and is left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set stream [open $work/annotation.rpt w]
  puts $stream $text
  close $stream
  if {[regexp -all {Found \d+} $text] != 2} {
    error "cannot read report_parasitic_annotation"
  }
  foreach group $groups {
    set missing($group) 0
  }
  set listed {}
  foreach line [split $text \n] {
    if {[regexp {^Found} $line]} {
      continue
    }
    if {[regexp {^ (\S.*)$} $line -> name]} {
      lappend listed $name
    }
  }
  foreach name [lsort -unique $listed] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "annotation report names $name, which is not a pin"
    }
    set loads 0
    foreach other [connected_pins $pin] {
      if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    if {$loads} {
      incr missing([group_of $name])
      puts "FLAT UNANNOTATED $name"
    }
  }
  foreach group $groups {
    puts "FLAT ANNOTATION $group $missing($group)"
  }

  # CLOCKS
  # A register that no clock reaches has no check at all, so it cannot pass for a timed one.
  foreach group $groups {
    set unclocked($group) 0
  }
  foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
      incr unclocked([group_of [get_full_name $pin]])
    }
  }
  foreach group $groups {
    puts "FLAT UNCLOCKED $group $unclocked($group)"
  }

  # ENDPOINTS
  foreach group $groups {
    foreach side {setup hold} {
      set count($group,$side) 0
      set violations($group,$side) 0
      set worst($group,$side) INF
    }
  }
  set violators {}
  foreach pin [sta::endpoints] {
    set group [group_of [get_full_name $pin]]
    foreach {side property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {$slack in {INF -INF}} {
        continue
      }
      incr count($group,$side)
      if {$slack < 0} {
        incr violations($group,$side)
        lappend violators [list $side $group $slack [get_full_name $pin]]
      }
      if {$worst($group,$side) eq "INF" || $slack < $worst($group,$side)} {
        set worst($group,$side) $slack
      }
    }
  }
  set stream [open $work/groups.tsv w]
  foreach group $groups {
    puts $stream [join [list $group $worst($group,setup) $worst($group,hold) $violations($group,setup) \
      $violations($group,hold) $count($group,setup) $count($group,hold)] \t]
  }
  close $stream
  set stream [open $work/violators.tsv w]
  foreach violator [lsort -real -index 2 $violators] {
    puts $stream [join $violator \t]
  }
  close $stream
  puts "FLAT WORST [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]"
  puts "FLAT VIOLATIONS [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]"

  # PARTITION PORTS
  # A port's flat slack is the worst at the leaf loads beyond it: inside the partition for an
  # input, outside for an output. Every path through such a load crosses the port.
  set stream [open $work/ports.tsv w]
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      if {[carries_clock $pin] || [get_property $pin direction] ni {input output}} {
        continue
      }
      set direction [get_property $pin direction]
      set setup INF
      set hold INF
      foreach other [connected_pins $pin] {
        if {!([$other is_leaf] || [$other is_top_level_port]) || ![$other is_load]} {
          continue
        }
        set inside [expr {[group_of [get_full_name $other]] eq $instance}]
        if {$inside != ($direction eq "input")} {
          continue
        }
        foreach {side property} {setup slack_max hold slack_min} {
          set slack [get_property $other $property]
          if {$slack ni {INF -INF} && ([set $side] eq "INF" || $slack < [set $side])} {
            set $side $slack
          }
        }
      }
      puts $stream [join [list $instance [$pin port_name] $direction $setup $hold] \t]
    }
  }
  close $stream

  # BOUNDARY PATHS
  set report $work/boundary.rpt
  close [open $report w]
  foreach instance $partitions {
    foreach direction {input output} {
      set pins {}
      foreach pin [get_pins $instance/*] {
        if {![carries_clock $pin] && [get_property $pin direction] eq $direction} {
          lappend pins $pin
        }
      }
      foreach side {max min} {
        set title "$instance ${direction}s, [expr {$side eq "max" ? "setup" : "hold"}], $mode $corner"
        set stream [open $report a]
        puts $stream "==== $title"
        close $stream
        report_checks -path_delay $side -through $pins -format full_clock_expanded \
          -fields {slew cap fanout input_pin} -digits 1 >> $report
      }
    }
  }
} message]} {
  puts "FLAT ERROR $message"
  exit 2
}
puts "FLAT DONE"
