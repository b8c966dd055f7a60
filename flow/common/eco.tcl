# One round of the ECO: ECO_FROM (a routed stage, with its extraction beside it) to ECO_TO.
set input $::env(BUILD)/$::env(ECO_FROM).odb
source flow/common/load.tcl
source flow/common/constraints.tcl
source flow/common/reports.tcl
source flow/common/routing_layers.tcl
source flow/common/eco_route.tcl

set build $::env(BUILD)
set block [ord::get_db_block]

# PARASITICS
# The routed database's own extraction, from a session of its own. With ECO_ESTIMATE, the nets that
# the repair adds or changes lose it and get placement estimates: without these (EST-0027) they were
# timed without wires, and the top's ECO sized the status gate's enable inverter up twice for 4.2 ps where the
# rerouted wires then read 42.7 ps worse (runs S5 and, on the same databases, the session of the
# notes on S5).
# The port budgets count from the register nearest the mean clock arrival, found when the
# constraints are read. Read before the parasitics, as the stages before do, that register is the
# nearest without wires; with ECO_ESTIMATE the parasitics come first, as at sign-off.
set ::clock_tree_built 1
if {$::env(ECO_ESTIMATE)} {
  estimate_parasitics -placement
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $build/$::env(ECO_FROM).spef
  }
  read_constraints $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  # The constraints' loads come after the parasitics, which are read again so that they count.
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $build/$::env(ECO_FROM).spef
  }
} else {
  read_constraints $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $build/$::env(ECO_FROM).spef
  }
}

# A level may repair slews to a limit below Liberty's (ECO_SLEW_LIMIT, ps), since wires that are
# routed again read higher than before.
if {$::env(ECO_SLEW_LIMIT) ne ""} {
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
}

# REPAIR
# Routing leaves a few slews and holds over their limits. Only the cells that the repair adds or
# resizes may move, and only the nets whose pins change are routed again.
# A level may ship its routed database as it is (ECO_REPAIR = 0).
if {!$::env(ECO_REPAIR)} {
  write_db $build/$::env(ECO_TO).odb
  exit
}

# SLEW UPSIZING
# repair_design leaves some drivers over the slew limit on extracted wires. In the top's ECO it
# repaired 59 nets and left 11 driver pins at up to 0.3495 ns, on parasitics equal to sign-off's
# (run S3). Each driver over the limit, or the driver of each load over it, is sized up a step.
proc slew_violators {corner} {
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

proc next_size {master} {
  if {![regexp {^(.*?)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> base size suffix vt]} {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  set best_width 0
  foreach lib_cell [get_lib_cells -quiet ${base}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    set candidate [[ord::get_db] findMaster $name]
    if {$candidate eq "NULL" || [$candidate getWidth] <= [$master getWidth] || ![regexp {x\d+f?_} $name]} {
      continue
    }
    if {[llength [lmap pattern $::env(DONT_USE) {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} {
      continue
    }
    if {$best eq "" || [$candidate getWidth] < $best_width} {
      set best $candidate
      set best_width [$candidate getWidth]
    }
  }
  return $best
}

proc upsize_slew_drivers {corner rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers {}
    foreach name [slew_violators $corner] {
      set pin [get_pins $name]
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      foreach driver $pin {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    puts "ECO: [dict size $drivers] drivers over the slew limit"
    if {![dict size $drivers]} {
      return
    }
    set sized 0
    foreach name [dict keys $drivers] {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set bigger [next_size [$inst getMaster]]
      if {$bigger ne ""} {
        puts "ECO: $name [[$inst getMaster] getName] to [$bigger getName]"
        replace_cell [get_cells $name] [lindex [get_lib_cells [$bigger getName]] 0]
        incr sized
      }
    }
    if {!$sized} {
      return
    }
  }
}

# GATE ENABLES
# repair_timing leaves clock gates' enable checks alone. In the association two slot gates' enables
# from cand0_tag missed setup at sign-off by 4 to 6 ps behind an AND3x1 with 220 ps of slew (runs R13,
# R14). This session read that enable at +10.0 ps, 15.8 ps better than sign-off, so the driver of
# each enable within twice the setup margin is sized up, a step at a time.
proc upsize_gate_enables {margin rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set sized 0
    foreach pin [get_pins -quiet -hierarchical -filter "lib_pin_name == ENA" *] {
      set paths [find_timing_paths -to $pin -path_delay max]
      if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $margin} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $driver]]
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set bigger [next_size [$inst getMaster]]
      if {$bigger ne ""} {
        set before [get_property [lindex $paths 0] slack]
        set smaller [[$inst getMaster] getName]
        replace_cell [get_cells $name] [lindex [get_lib_cells [$bigger getName]] 0]
        set after [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
        # A bigger driver loads the wire before it more: with the changed nets' wires estimated
        # (ECO_ESTIMATE), a step that loses slack is taken back.
        if {$::env(ECO_ESTIMATE) && $after <= $before} {
          replace_cell [get_cells $name] [lindex [get_lib_cells $smaller] 0]
          puts [format "ECO: %s kept at %s for %s (%.1f ps, %.1f ps with %s)" $name $smaller \
            [get_full_name $pin] $before $after [$bigger getName]]
          continue
        }
        puts [format "ECO: %s %s to %s for %s (%.1f -> %.1f ps)" $name $smaller [$bigger getName] \
          [get_full_name $pin] $before $after]
        incr sized
      }
    }
    if {!$sized} {
      return
    }
  }
}

# Where every signal wire is routed again (ECO_REROUTE = all), a level may make the global route
# afresh once the repair is placed (ECO_FRESH_GROUTE): after the top's first round in G18 (266 front
# repeaters, 423 repair buffers and the hold buffers) the incremental global route was still maze
# routing single-threaded after 30 minutes, where the stage's full global route took 15.
global_routing_layers
set fresh_global_route [expr {$::env(ECO_REROUTE) eq "all" && $::env(ECO_FRESH_GROUTE)}]
if {!$fresh_global_route} {
  global_route -start_incremental
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# A level may put a strong buffer in front of each partition output over the slew limit, in the
# first round alone (flow/common/repeaters.tcl).
if {$::env(ECO_FRONT) ne ""} {
  source flow/common/repeaters.tcl
  insert_front_repeaters slow $::env(ECO_FRONT)
}
# A level may plan repeaters in the first round (ECO_PLAN), on the routed database, whose placement
# and clock tree then stay as they are (flow/common/repeater_plan.tcl). The plan takes the nets with
# a pin over ECO_PLAN_SLEW (ps) on the routed extraction, or over its limit where that is empty,
# and repeats each of them to all its loads; the other partition nets only feed its map of wires.
if {$::env(ECO_PLAN)} {
  source flow/common/repeater_plan.tcl
  if {$::env(ECO_PLAN_SLEW) ne ""} {
    set_max_transition $::env(ECO_PLAN_SLEW) [current_design]
  }
  set targets {}
  foreach name [slew_violators slow] {
    # The database's net names, which the timer's may not spell alike.
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[set port [get_ports -quiet $name]] ne ""} {
      set net [[sta::sta_to_db_port $port] getNet]
    } else {
      error "repeater plan: no pin or port $name"
    }
    if {$net ne "NULL"} {
      dict set targets [$net getName] 1
    }
  }
  puts "ECO: [dict size $targets] nets with a pin over the slew limit of the plan"
  # The plan's own limit gives way to the level's again.
  if {$::env(ECO_PLAN_SLEW) ne ""} {
    set_max_transition [expr {$::env(ECO_SLEW_LIMIT) ne "" ? $::env(ECO_SLEW_LIMIT) : 1e6}] [current_design]
  }
  set planned [insert_planned_repeaters [dict keys $targets]]
}
repair_design -slew_margin 5 -cap_margin 5
upsize_slew_drivers slow 3
if {$::env(PORT_CLOCK_BALANCE)} {
  source flow/common/port_clocks.tcl
  balance_port_clocks core_clk slow $::env(PORT_CLOCK_WINDOW)
}
# Setup keeps a margin of its own: on the association's routed database this session read +2.2 ps
# where sign-off read -4.0 ps (run R13), and after repair to 10 ps a path into a price bank's
# address still missed by 1.1 ps at sign-off (run R15).
# In a second round the global routes are read back from the database's guides. Removing a buffer
# there merges two nets' routes, and the router stopped with GRT-0703 (no segment ends at the
# buffer's pin position, run G15), so that round keeps its buffers (ECO_KEEP_BUFFERS).
if {$::env(ECO_SETUP)} {
  set keep_buffers [expr {$::env(ECO_KEEP_BUFFERS) ? "-skip_buffer_removal" : ""}]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$keep_buffers
  upsize_gate_enables [expr {2 * $::env(ECO_SETUP_MARGIN)}] 3
}
if {[info exists ::env(PARTITION_LATENCY)] && $::env(PARTITION_LATENCY) ne ""} {
  source flow/common/partition_clocks.tcl
  partition_hold_uncertainty
}
# Hold keeps a margin of ECO_HOLD_MARGIN ps: 2 in the repair rounds. The closing round takes more,
# since the top's last round read +0.9 ps where sign-off read -0.1 ps (det_data[35] into
# beat_records[35] at FF, run S12).
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set held [release_held_inputs]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
restore_held_inputs $held

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO: [llength $changed] cells added or resized"

# Nothing changed, nothing is routed again.
if {![llength $changed]} {
  if {!$fresh_global_route} {
    global_route -end_incremental
  }
} else {
  detailed_placement
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # A level may take up the nets whose wires lie on M1 or M2 over the changed cells as well
  # (ECO_REROUTE_OVER), since those cells are placed under them: the mended association's touched nets
  # alone ended the router's first iteration with 15,573 violations (run R31o), where 26 nets taken up on
  # the same database with no cell changed ended it with 75.
  if {$::env(ECO_REROUTE) eq "touched" && $::env(ECO_REROUTE_OVER)} {
    set over 0
    dict for {name net} [nets_over_cells $changed 0.1] {
      if {![dict exists $touched $name]} {
        dict set touched $name $net
        incr over
      }
    }
    puts "ECO: wires of $over more nets over the changed cells taken up"
  }
  # ECO_REROUTE = all takes every signal wire up and keeps the guides: at the top, a reroute of
  # the touched nets alone stopped with DRT-1231 (a pin without access point) on nets that the
  # repair had not touched (run G7).
  # A global route made afresh keeps the clock nets' wires that the round did not touch: it routes
  # the other nets around them, as it takes any net that has a wire as routed. Routed afresh, the
  # root net of G35's tree took 415 um of wire where G34 had 293, and its far branch 278 ps where it
  # had 84, so that setup missed by 396.5 ps.
  if {$::env(ECO_REROUTE) eq "all"} {
    set kept_clocks 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
      }
      if {$fresh_global_route && $::env(ECO_FRESH_KEEP_CLOCKS) && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        incr kept_clocks
        continue
      }
      dict set touched [$net getName] $net
    }
    if {$fresh_global_route} {
      puts "ECO: wires of $kept_clocks clock nets kept"
    }
  } elseif {$::env(ECO_REROUTE) eq "guides"} {
    # ECO_REROUTE = guides routes every signal wire again as well, but the global router routes only
    # the touched nets: the others' wires are taken up once it is done, and they keep their guides. In
    # the mended association the global route of every net did not converge (runs R31d, R31e). A reroute
    # of its touched nets stopped with DRT-1231 on a pin of a net it had not touched (run R31i), as did a
    # probe that took up one net of its routed database, and in a session of its own it ended its first
    # iteration with 29,985 violations (run R31j).
    set untouched {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        lappend untouched $net
      }
    }
  } elseif {$::env(ECO_REROUTE) ne "touched"} {
    error "ECO_REROUTE is '$::env(ECO_REROUTE)', not touched, guides or all"
  }
  puts "ECO: wires of [dict size $touched] nets destroyed"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # A probe of the round's global route (ECO_PROBE_GROUTE = 1), once the wires are taken up: the
  # route is made afresh for every signal net and may end congested; its reports, guides and
  # database are written for reading, and the round ends there. The session scripts of G27c to G29
  # routed before the wires were taken up, so that only the 1,725 nets without wires were routed,
  # around the release run's detailed wires.
  # Pin access readies the detailed router, which keeps the routing layers set at that time: run
  # with the global router's guard layer set, it left 12 nets on M8 in G35's fresh round. It
  # therefore runs with the signal layers alone, and the global router's range is set again after.
  proc eco_pin_access {} {
    detailed_routing_layers
    pin_access
    global_routing_layer_range
  }
  if {$::env(ECO_PROBE_GROUTE)} {
    if {!$fresh_global_route} {
      error "ECO_PROBE_GROUTE needs ECO_REROUTE = all and ECO_FRESH_GROUTE = 1"
    }
    eco_pin_access
    global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $build/$::env(ECO_TO).congestion \
      -congestion_report_iter_step 10 -verbose
    write_guides $build/$::env(ECO_TO).guide
    write_db $build/$::env(ECO_TO)_probe.odb
    exit
  }
  if {$fresh_global_route} {
    eco_pin_access
    # A level may route afresh as its global route stage does after its repair (ECO_FRESH_KEEP_CLOCKS = 0,
    # ECO_FRESH_CRITICAL_NETS = 0): the tree's wires go too, and no net is taken as critical. With the
    # clock wires kept and the default share of critical nets, the mended association's fresh route
    # ended with 198 congested gcells (run R31e), where its stage's own fresh route had none (R31d).
    set critical {}
    if {$::env(ECO_FRESH_CRITICAL_NETS) ne ""} {
      set critical [list -critical_nets_percentage $::env(ECO_FRESH_CRITICAL_NETS)]
    }
    # A level may let the fresh route end with a few gcells over their capacity
    # (ECO_FRESH_ALLOW_CONGESTION = 1) and leave them to the detailed router, whose own checks then decide:
    # the mended association's fresh route ended with one gcell one horizontal track over (run R31l).
    if {$::env(ECO_FRESH_ALLOW_CONGESTION)} {
      lappend critical -allow_congestion
    }
    global_route -congestion_iterations 100 -congestion_report_file $build/$::env(ECO_TO).congestion {*}$critical
    # A level may repair the slews of the global route made afresh before the detailed route, as the
    # global route stage does (ECO_FRESH_REPAIR): G35's fresh route left 382 pins over the slew limit
    # that the routed stage before it had not had, on nets that it took round the congestion, and 5
    # of the 378 that the plan had taken.
    if {$::env(ECO_FRESH_REPAIR)} {
      estimate_parasitics -global_routing
      set masters {}
      foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
      }
      repair_design -slew_margin 5 -cap_margin 5
      upsize_slew_drivers slow 3
      # The cells that this repair sizes up were locked in place with the others, and four of them
      # then overlapped their neighbours (G36): they are freed to move, as the round's own are.
      set added 0
      set resized 0
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
          incr added
          lappend changed $inst
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
          incr resized
          lappend changed $inst
          if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
          }
        }
      }
      global_route -start_incremental
      detailed_placement
      global_route -end_incremental
      puts "ECO: $added cells added and $resized resized after the fresh global route"
    }
  } else {
    global_route -end_incremental
  }
  if {$::env(ECO_REROUTE) eq "guides"} {
    foreach net $untouched {
      if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "ECO: wires of [llength $untouched] more nets destroyed, their guides kept"
  }
  # Where the changed cells stand once placed, for scripts/eco_cells_picture.py.
  set file [open $build/$::env(ECO_TO).cells w]
  foreach inst $changed {
    set box [$inst getBBox]
    puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  close $file
  if {$::env(ECO_PLAN)} {
    set kept [llength [lmap name $planned {expr {[$block findInst $name] ne "NULL" ? 1 : [continue]}}]]
    puts "PLANNED REPEATERS $kept of [llength $planned] kept after the repair"
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  route_eco $::env(ECO_TO)
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
if {![llength $changed]} {
  close [open $build/$::env(ECO_TO).cells w]
}
finish_eco $::env(ECO_TO)
