# DETAILED ROUTE OF AN ECO
# Routes a round's changed nets on the routed database and writes the router's findings to
# STAGE.drc. The router can stop on a pin without an access point (DRT-1231) on a net whose
# neighbours were routed again (runs G7, R4). The nets of the pins that the log names are then
# taken up too, or every signal net where it names none, and the route runs again, twice at most.
proc route_eco {stage} {
  set build $::env(BUILD)
  set block [ord::get_db_block]
  detailed_routing_layers
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/$stage.drc -verbose 1} message]} {
      break
    }
    if {$attempt > 2 || ![string match *DRT-1231* $message]} {
      error "detailed_route: $message"
    }
    set log_text ""
    if {![catch {open $build/$stage.log} stream]} {
      set log_text [read $stream]
      close $stream
    }
    set nets {}
    foreach line [split $log_text "\n"] {
      if {[string match *DRT-1231* $line]} {
        foreach name [regexp -all -inline {[^\s'"]+/[^\s'".]+} $line] {
          set iterm [$block findITerm $name]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
          }
        }
      }
    }
    if {![dict size $nets]} {
      foreach net [$block getNets] {
        if {![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    puts "ECO: detailed_route stopped with DRT-1231, attempt $attempt: wires of [dict size $nets] nets taken up"
    global_route -start_incremental
    dict for {name net} $nets {
      if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
  }
}
