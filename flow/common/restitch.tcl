# SCAN REORDER
# The chains were cut by location alone, so neighbours in a chain often sit under different
# clock gates, whose branches of the tree differ by 50 ps or more: hold buffers then crowd
# every such hop. Before the tree is built, each clock's scan flops are ordered by the net
# at their clock pin, gate by gate from west to east, and up and down columns of SCAN_BAND um
# inside each gate, and cut again into that clock's chains. Where a chain passes from one
# gate's branch to another's, a lockup latch, open while its launching clock is low, holds the
# bit for half a cycle. The latch takes the launching flop's clock net and stands beside that
# flop, so that it is one more sink of that flop's branch when the tree is built: placed at the
# capturing flop instead, 29 latches of the top hung far from their clock nets' other sinks and
# had up to 97 ps of clock slew at TT (run S3).
set block [ord::get_db_block]
set db [ord::get_db]
set band [ord::microns_to_dbu $::env(SCAN_BAND)]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_[lindex $::env(VT_LIST) 0]]

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* - INV* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The chain starts behind the port's input buffer: a flop hung on the port's own net would leave
# the port without a buffer and the buffer without a load.
proc chain_start_net {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# The input of the first buffer ahead of a scan output port.
proc chain_end_input {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set input ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set net [$input getNet]
  }
  if {$input eq ""} {
    error "scan_out\[$index\] has no buffer ahead of it"
  }
  return $input
}

# SCAN FLOPS BY CLOCK AND GATE
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend groups [clock_root $clock_net] [$clock_net getName] $inst
}

set chain_list [open $::env(BUILD)/6_scan_chains.txt w]
set lockups 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock indices
  set indices [split $indices ,]
  if {![dict exists $groups $clock]} {
    error "no scan flops on clock $clock"
  }

  # Gates west to east by the mean place of their flops
  set gates {}
  foreach {net flop} [dict get $groups $clock] {
    dict lappend gates $net $flop
  }
  set keyed_gates {}
  dict for {net flops} $gates {
    set sum 0
    foreach flop $flops {
      incr sum [lindex [center $flop] 0]
    }
    lappend keyed_gates [list [expr {$sum / [llength $flops]}] $net]
  }

  set ordered {}
  foreach item [lsort -integer -index 0 $keyed_gates] {
    set keyed {}
    foreach flop [dict get $gates [lindex $item 1]] {
      lassign [center $flop] x y
      set column [expr {$x / $band}]
      if {$column % 2} {
        set y [expr {-$y}]
      }
      lappend keyed [list $column $y $flop]
    }
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $flop 2]
    }
  }

  set count [llength $ordered]
  set first 0
  set chain 0
  foreach index $indices {
    set last [expr {($chain + 1) * $count / [llength $indices] - 1}]
    set members [lrange $ordered $first $last]

    set previous [chain_start_net $block $index]
    set previous_clock ""
    set previous_flop ""
    foreach flop $members {
      set flop_clock [[$flop findITerm CLK] getNet]
      if {$previous_clock ne "" && $flop_clock ne $previous_clock} {
        set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
        lassign [center $previous_flop] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect $previous_clock
        set previous [odb::dbNet_create $block "scan_lockup_net_$lockups"]
        [$lockup findITerm Q] connect $previous
        incr lockups
      }
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      set previous_clock $flop_clock
      set previous_flop $flop
    }
    [chain_end_input $block $index] connect $previous

    puts $chain_list "chain $index clock $clock in scan_in\[$index\] out scan_out\[$index\] length [llength $members]"
    foreach flop $members {
      puts $chain_list "  [string map {\\ {}} [$flop getName]]"
    }
    set first [expr {$last + 1}]
    incr chain
  }
}
close $chain_list
puts "scan chains reordered by clock gate with $lockups lockup latches"

# Nets that only joined the old chain order are left without loads.
foreach net [$block getNets] {
  if {[string match scan_lockup_net_* [$net getName]] || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
detailed_placement
