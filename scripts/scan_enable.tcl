set level ""
set partitions {u_lane0 daf_lane u_lane1 daf_lane u_lane2 daf_lane u_lane3 daf_lane u_assoc daf_assoc}

proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  set code [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$code || !$message} {
    error "read_spef $args $file failed $message"
  }
}

# The constraints set variables of their own, so they are read in a scope of their own.
proc read_constraints {file} {
  source $file
}

if {[catch {
  sta::set_thread_count 2
  suppress_msg 198 1212

  # INPUTS
  # The top is timed through its partitions, each instance linked to its level's netlist and
  # parasitics, as in flat timing. A partition alone is timed from its own clock pin.
  set level $::env(SCAN_ENABLE_LEVEL)
  if {$level ni {daf_lane daf_assoc daf_top}} {
    error "no level $level"
  }
  set sdc $::env(SCAN_ENABLE_SDC)
  set out $::env(SCAN_ENABLE_OUT)
  set folder(daf_lane) $::env(SCAN_ENABLE_LANE)
  set folder(daf_assoc) $::env(SCAN_ENABLE_ASSOC)
  set folder(daf_top) $::env(SCAN_ENABLE_TOP)
  set levels [expr {$level eq "daf_top" ? {daf_lane daf_assoc daf_top} : [list $level]}]
  set libraries $::env(LIBERTY_slow)
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
  set design_files [list $sdc]
  foreach name $levels {
    lappend design_files $folder($name)/layout/final.v $folder($name)/parasitics/SS.spef
  }
  set missing {}
  foreach file [concat $libraries $design_files] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    error "missing [join $missing {, }]"
  }

  # DESIGN
  foreach lib $libraries {
    read_liberty $lib
  }
  foreach name $levels {
    read_verilog $folder($name)/layout/final.v
  }
  link_design $level
  if {$level eq "daf_top"} {
    foreach {instance master} $partitions {
      if {![get_property [get_cells $instance] is_hierarchical]} {
        error "$instance is not linked to the $master netlist"
      }
    }
  }

  # The top's port net joins each partition's at the hierarchical pin, so the top goes first.
  if {$level eq "daf_top"} {
    read_parasitics $folder(daf_top)/parasitics/SS.spef
    foreach {instance master} $partitions {
      read_parasitics $folder($master)/parasitics/SS.spef -path $instance
    }
  } else {
    read_parasitics $folder($level)/parasitics/SS.spef
  }

  # CONSTRAINTS
  # Without a built tree at_mean_arrival gives the bare clock, so the other ports' budgets count from
  # the edge. No path from scan_en meets them.
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  unset_case_analysis [get_ports scan_en]
  set_cmd_units -time ps -capacitance fF

  # TEST ENABLE PINS
  set expected [dict create]
  set flops 0
  set gates 0
  foreach instance [sta::network_leaf_instances] {
    set cell [$instance liberty_cell]
    set master [expr {$cell eq "NULL" ? [get_property $instance ref_name] : [$cell name]}]
    if {![regexp {^(SDF|ICG)} $master -> kind]} {
      continue
    }
    if {$cell eq "NULL"} {
      error "[get_full_name $instance] ($master) has no Liberty view"
    }
    dict set expected [get_full_name $instance]/SE $kind
    if {$kind eq "SDF"} {
      incr flops
    } else {
      incr gates
    }
  }
  if {![dict size $expected]} {
    error "no scan flop or clock gate in $level"
  }

  # Drivers whose nets the parasitics leave out, and the loads that a partly annotated net cannot reach
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set unannotated [dict create]
  set drivers 0
  set listed 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr drivers $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      dict set unannotated $name 1
      incr listed
    } elseif {[regexp {^  (\S+)$} $line -> name] && $listed} {
      dict set unannotated $name 1
    } elseif {$line ne ""} {
      error "cannot read report_parasitic_annotation line '$line'"
    }
  }
  if {$listed != $drivers} {
    error "report_parasitic_annotation counts $drivers drivers and lists $listed"
  }

  # PATHS
  # scan_en switches at a tester edge of each clock in turn, and each pass keeps the registers of
  # that clock. A register of another clock sees a crossing, which its own clock's pass times.
  set found [dict create]
  set worst ""
  set late 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [sta::time_sta_ui [$clock period]]
    set_input_delay 0 -clock $clock [get_ports scan_en]
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay max \
      -group_path_count [expr {2 * [dict size $expected]}] -endpoint_path_count 1]
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      if {[$end is_path_delay] || ([$end is_check] && [get_name [$end target_clk]] ne $name)} {
        continue
      }
      if {![$end is_check] || [$end check_role] ne "setup" || ![dict exists $expected $pin]} {
        error "a path from scan_en ends at $pin, which is no test enable of a scan flop or clock gate"
      }
      if {[dict exists $found $pin]} {
        error "$pin is timed from scan_en on two clocks"
      }
      if {[[$end target_clk_edge] transition] ne "^"} {
        error "$pin is checked on a falling edge of $name"
      }
      foreach path [list [$end path] [$end target_clk_path]] side {data clock} {
        foreach point [$path pins] {
          if {[dict exists $unannotated [get_full_name $point]]} {
            error "[get_full_name $point] on the $side path to $pin has no parasitics"
          }
        }
      }

      # scan_en leaves at the rising edge at 0, and the check is at the next one.
      set needed [expr {$period - [sta::time_sta_ui [$end slack]]}]
      dict set found $pin $needed
      if {$needed > $period} {
        incr late
      }
      if {$worst eq "" || $needed > [dict get $worst needed_ps]} {
        set worst [dict create needed_ps $needed pin $pin clock $name period_ps $period \
          transition [expr {[[[$end path] start_path] edge] eq "^" ? "rise" : "fall"}]]
      }
    }

    # A report deletes the path ends found above.
    if {$worst ne "" && [dict get $worst clock] eq $name} {
      sta::redirect_string_begin
      report_checks -from [get_ports scan_en] -to [get_pins [dict get $worst pin]] -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 1
      set report [sta::redirect_string_end]
    }
    unset_input_delay -clock $clock [get_ports scan_en]
  }
  set unreached {}
  foreach pin [dict keys $expected] {
    if {![dict exists $found $pin]} {
      lappend unreached $pin
    }
  }
  if {[llength $unreached]} {
    error "[llength $unreached] of [dict size $expected] test enable pins have no timed path from scan_en, first [lindex $unreached 0]"
  }

  # RESULT
  # The sizes and times of the design files tie the figure to the outputs it was measured on.
  file mkdir $out
  set stream [open $out/$level.tsv w]
  dict for {key value} $worst {
    puts $stream "$key\t[expr {[string match *_ps $key] ? [format %.1f $value] : $value}]"
  }
  puts $stream "scan_flops\t$flops"
  puts $stream "clock_gates\t$gates"
  foreach file $design_files {
    puts $stream [join [list file $file [file size $file] [file mtime $file]] \t]
  }
  close $stream
  set stream [open $out/$level.rpt w]
  puts $stream $report
  close $stream
} message]} {
  puts "SCAN ENABLE CANNOT RUN $level: $message"
  exit 2
}

dict with worst {
  set where "at $pin, scan_en ${transition}s, $clock ([dict size $expected] pins: $flops scan flops, $gates clock gates)"
  if {$late} {
    puts [format "SCAN ENABLE FAIL %s: %.1f ps before the tester edge, %d pins over their clock's %.1f ps period, %s" \
      $level $needed_ps $late $period_ps $where]
    exit 1
  }
  puts [format "SCAN ENABLE %s: %.1f ps before the tester edge, %s" $level $needed_ps $where]
}
