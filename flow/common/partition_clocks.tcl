# PARTITION CLOCK PINS
# A partition's registers are clocked at its clock pin's arrival plus the mean latency of its own
# tree, which its view states (PARTITION_LATENCY, the slow corner). The tree builder sees only the
# pin, so it balances the pin, not the registers behind it. Here each partition's register mean is
# brought to the top's own register mean at the slow corner: an early pin gets buffers in front of
# it, and a late one is moved to an earlier net of the same tree. Port budgets on both sides count
# from these means, so they hold across the boundary only when the means agree.
#
# The top's staging SRAMs hang on a leaf of the register tree, whose ungated leaves run some 200 ps
# ahead of the gated registers that most of the top's flops sit behind. They get buffers in front of
# their clock pins too, up to the same mean, as sinks with no latency of their own.
#
# Sourced after the tree is built, with the functional constraints read and the clocks propagated.

proc partition_latencies {} {
  set found {}
  foreach file $::env(PARTITION_LATENCY) {
    if {![regexp {/([^/]+)_slow\.latency$} $file -> design]} {
      error "$file is not a slow-corner latency view"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp -line {^core_clk ([0-9.]+)$} $text -> latency]} {
      error "$file gives no latency for core_clk"
    }
    dict set found $design $latency
  }
  return $found
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# The mean clock arrival of a partition's registers, or an SRAM's clock pin, at the top.
proc partition_mean {inst latencies} {
  set design [[[[ord::get_db_block] findInst $inst] getMaster] getName]
  if {[dict exists $latencies $design]} {
    return [expr {[pin_arrival $inst/core_clk] + [dict get $latencies $design]}]
  }
  return [pin_arrival $inst/clk]
}

# The nets of the core clock's ungated tree, with their driver's arrival, for moving a late pin.
proc tree_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_*_core_clk [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name "[$inst getName]/Y"
    if {[catch {pin_arrival $name} arrival]} {
      continue
    }
    lappend nets [list $net $arrival [$inst getLocation]]
  }
  return $nets
}

# Three microns outside the partition's edge, in front of its clock pin.
proc buffer_location {inst pin} {
  set box [$inst getBBox]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
  set gap 3.0
  if {[$pin_box yMin] <= [$box yMin]} {
    set y [expr {[$box yMin] / 1000.0 - $gap}]
  } elseif {[$pin_box yMax] >= [$box yMax]} {
    set y [expr {[$box yMax] / 1000.0 + $gap}]
  } elseif {[$pin_box xMin] <= [$box xMin]} {
    set x [expr {[$box xMin] / 1000.0 - $gap}]
  } else {
    set x [expr {[$box xMax] / 1000.0 + $gap}]
  }
  return [list $x $y]
}

# A partition's timing view leaves out the late derate on its own clock tree, which flat timing
# puts on the capture side of every hold check at its pins. Hold into each partition is therefore
# repaired against the constraints' uncertainty plus that derate of the partition's latency.
proc partition_hold_uncertainty {} {
  set latencies [partition_latencies]
  foreach inst [[ord::get_db_block] getInsts] {
    set design [[$inst getMaster] getName]
    if {[dict exists $latencies $design]} {
      set uncertainty [expr {$::env(PARTITION_HOLD_UNCERTAINTY) + $::env(PARTITION_HOLD_DERATE) * [dict get $latencies $design]}]
      set_clock_uncertainty -hold $uncertainty [get_pins [$inst getName]/core_clk]
      puts [format "PARTITION HOLD %-8s %.1f ps" [$inst getName] $uncertainty]
    }
  }
  partition_output_hold_margin
}
# The top's registers that a partition's outputs reach are repaired with a few picoseconds more
# hold than the constraints give: their paths start on the partition's own tree, whose early
# derate the hold view does not carry. Flat timing read hold 2.8 ps below the top's repair on seven
# status registers fed by the association's counts (-0.8 ps at FF, run F5).
proc partition_output_hold_margin {} {
  if {![info exists ::env(PARTITION_OUTPUT_HOLD_MARGIN)] || $::env(PARTITION_OUTPUT_HOLD_MARGIN) == 0} {
    return
  }
  set block [ord::get_db_block]
  set outputs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend outputs [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  # get_fanout is asked one pin at a time: with all the outputs at once it returned 14 endpoints
  # where the association's status outputs alone reach 43. Names are kept as STA spells them.
  set clock_pins {}
  foreach output $outputs {
    foreach pin [get_fanout -from [get_pins $output] -endpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
      }
      set clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]
      if {$clock ne ""} {
        dict set clock_pins [get_full_name $clock] $clock
      }
    }
  }
  set clock_pins [dict values $clock_pins]
  if {![llength $clock_pins]} {
    error "no register clock pin found behind the partitions' outputs"
  }
  set uncertainty [expr {$::env(PARTITION_HOLD_UNCERTAINTY) + $::env(PARTITION_OUTPUT_HOLD_MARGIN)}]
  set_clock_uncertainty -hold $uncertainty $clock_pins
  puts [format "PARTITION OUTPUT HOLD %d registers at %.1f ps" [llength $clock_pins] $uncertainty]
}

proc balance_partition_clocks {} {
  set block [ord::get_db_block]
  set latencies [partition_latencies]
  set top_mean [mean_clock_arrival core_clk slow]
  set tolerance 10.0
  set count 0
  puts [format "PARTITION CLOCKS top register mean %.1f ps" $top_mean]
  foreach inst [$block getInsts] {
    set design [[$inst getMaster] getName]
    if {[dict exists $latencies $design]} {
      set pin_name core_clk
      set latency [dict get $latencies $design]
    } elseif {[string match fakeram_* $design] && [$inst findITerm clk] ne "NULL"} {
      set pin_name clk
      set latency 0.0
    } else {
      continue
    }
    set name [$inst getName]
    set pin [$inst findITerm $pin_name]
    set before [partition_mean $name $latencies]
    set target [expr {$top_mean - $latency}]

    # A late pin moves to the tree net whose driver, with the wire to the pin at 0.5 ps/um,
    # comes closest below its target.
    if {$before > $top_mean + $tolerance} {
      set location [$inst getLocation]
      set best ""
      set best_estimate 0
      foreach entry [tree_nets] {
        lassign $entry net arrival driver
        set distance [expr {([tcl::mathfunc::abs [expr {[lindex $driver 0] - [lindex $location 0]}]] +
          [tcl::mathfunc::abs [expr {[lindex $driver 1] - [lindex $location 1]}]]) / 1000.0}]
        set estimate [expr {$arrival + 0.5 * $distance}]
        if {$estimate <= $target && ($best eq "" || $estimate > $best_estimate)} {
          set best $net
          set best_estimate $estimate
        }
      }
      if {$best ne ""} {
        set old [$pin getNet]
        $pin disconnect
        $pin connect $best
        estimate_parasitics -placement
        if {[partition_mean $name $latencies] > $before} {
          $pin disconnect
          $pin connect $old
          estimate_parasitics -placement
        }
      }
    }

    # An early pin gets buffers in front of it, one at a time.
    set buffers 0
    set location [buffer_location $inst $pin]
    while {[partition_mean $name $latencies] < $top_mean - $tolerance && $buffers < 16} {
      incr count
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/$pin_name] \
        -buffer_name clkpart_${count} -net_name clkpart_net_${count} -location $location
      estimate_parasitics -placement
      incr buffers
    }
    set after [partition_mean $name $latencies]
    puts [format "PARTITION CLOCKS %-8s pin %.1f ps, registers %.1f -> %.1f ps (top %.1f), %d buffers" \
      $name [pin_arrival $name/$pin_name] $before $after $top_mean $buffers]
  }
}
