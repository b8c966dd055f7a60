# Worst setup and hold slack of every port of a partition, from its sign-off netlist and
# parasitics, against the committed functional constraints: one line a port, tab-separated
# (port, direction, setup slack ps, hold slack ps; NA where no path is timed).
# Run by scripts/port_slack.sh, one session a corner.
set level $::env(PORT_LEVEL)
set corner $::env(PORT_CORNER)
set signoff $::env(PORT_SIGNOFF)
foreach lib $::env(PORT_LIBERTY) {
  read_liberty $lib
}
read_verilog $signoff/layout/final.v
link_design $level
set spef $signoff/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
cd $::env(PORT_ROOT)
source sdc/${level}_func.sdc
set_propagated_clock [all_clocks]
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps -capacitance fF

set out [open $::env(PORT_OUT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "core_clk"} {
    continue
  }
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths $option $port -path_delay $delay] 0]
    lappend slacks [expr {$path eq "" ? "NA" : [get_property $path slack]}]
  }
  puts $out [join [concat $name $direction $slacks] \t]
}
close $out
puts "PORT SLACK DONE"
