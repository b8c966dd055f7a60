set input $::env(BUILD)/2_floorplan.odb
source flow/common/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# The clock port behind a register's clock pin, through clock gates and buffers.
proc clock_source {net} {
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

# SCAN FLOPS
# odb can't swap masters with different pins, so each DFFHQN is rebuilt as the SDFH of the
# same size and Vt, under the same name. No scan flop has an asynchronous reset, so those
# flops stay as they are, as do the instances listed for exclusion and the flops of clocks
# that have no chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_clocks [lmap entry $::env(SCAN_CHAINS) {lindex [split $entry :] 0}]
set domains {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    if {[regexp {^(DFF|SDF)} $master]} {
      lappend kept "$name $master"
    }
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept "$name $master"
    continue
  }

  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  set clock [clock_source [dict get $nets CLK]]
  if {$clock ni $scan_clocks} {
    lappend kept "$name $master"
    continue
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
  dict for {term net} $nets {
    [$flop findITerm $term] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  dict lappend domains $clock $flop
}

dict for {clock flops} $domains {
  puts [format "%s: %d scan flops" $clock [llength $flops]]
}
puts [format "%d registers left out of the chains" [llength $kept]]
foreach entry $kept {
  puts "  $entry"
}

# PLACEMENT FOR ORDERING
# A plain global placement gives each flop a place, and the chains follow it.
global_placement -density $::env(PLACE_DENSITY)

# STITCHING
# Flops of each clock are ordered up and down columns of SCAN_BAND um, west to east, and the
# order is cut into that clock's chains. SDFH has only QN, so every stage inverts.
set band [ord::microns_to_dbu $::env(SCAN_BAND)]
set chain_list [open $::env(BUILD)/scan_chains.txt w]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock indices
  set indices [split $indices ,]
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock $clock"
  }

  set keyed {}
  foreach flop [dict get $domains $clock] {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {$x / $band}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set count [llength $ordered]
  set first 0
  set chain 0
  foreach index $indices {
    set last [expr {($chain + 1) * $count / [llength $indices] - 1}]
    set members [lmap item [lrange $ordered $first $last] {lindex $item 2}]

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The RTL ties the scan output low. The port moves to a net of its own, driven from the
    # chain by a buffer, and the constant's cells go once they drive nothing.
    set port [$block findBTerm "scan_out\[$index\]"]
    set constant [$port getNet]
    $port disconnect
    while {$constant ne "NULL" && [llength [$constant getBTerms]] == 0 && [llength [$constant getITerms]] <= 1} {
      set driver [lindex [$constant getITerms] 0]
      odb::dbNet_destroy $constant
      set constant NULL
      if {$driver ne ""} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input ne "NULL"} {
          set constant [$input getNet]
        }
        odb::dbInst_destroy $inst
      }
    }
    set output [odb::dbNet_create $block "scan_out_$index"]
    $port connect $output
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output

    puts $chain_list "chain $index clock $clock in scan_in\[$index\] out scan_out\[$index\] length [llength $members]"
    foreach flop $members {
      puts $chain_list "  [string map {\\ {}} [$flop getName]]"
    }
    puts [format "chain %d: %d flops" $index [llength $members]]
    set first [expr {$last + 1}]
    incr chain
  }
}
close $chain_list

write_verilog $::env(BUILD)/3_scan.v
write_db $::env(BUILD)/3_scan.odb
