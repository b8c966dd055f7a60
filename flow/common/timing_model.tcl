set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set views $::env(BUILD)/views

set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# LIBRARIES
# The SRAM views are typical only, so they serve every corner. The partitions' views are those of
# this corner.
set partitions [string map [list _slow.lib _$corner.lib] $::env(PARTITION_LIBERTY)]
foreach lib [concat $::env(LIBERTY_$corner) $::env(MACRO_LIBERTY) $partitions] {
  read_liberty $lib
}
read_db $::env(VIEW_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A routed database is extracted and its clock tree propagated. A placed one has no tree yet,
# so its clock stays ideal.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  # The extraction reaches the timer only through a SPEF file. Without it every net lacks its wire,
  # and the model lacks the tree's and the paths' wire delay.
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, and the level above
# drives the clock pin with its own tree. The views are therefore timed from a copy of the
# functional constraints in which the clock has no driving cell.
source flow/common/constraints.tcl
set file [open $::env(SDC_FUNC)]
set constraints [read $file]
close $file
if {![regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]} {
  error "$::env(SDC_FUNC) has no driving cell on all inputs to take the clock from"
}
set file [open $views/${design}_$corner.sdc w]
puts -nonewline $file $constraints
close $file
read_constraints $views/${design}_$corner.sdc

# MODEL
# The model lists the supply ports as plain inputs. They go, as in the kit's SRAM views, so that
# the level above does not take its grid for a signal.
set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model
set file [open $model]
set text [read $file]
close $file
if {[regsub -all {\n *pin\("(VDD|VSS)"\) \{[^\}]*\}} $text {} text] != 2} {
  error "$model does not list VDD and VSS once each"
}

# The model gives its pins no slew limit, so the level above would drive them with any slew: the
# top's wires between the lanes and the association reached 1.03 ns at the association's pins (run
# G15). Each pin takes the kit's default limit as its own, since a library default is read by some
# tools for output pins alone.
set file [open $::env(DFF_LIBERTY)]
set kit [read $file]
close $file
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $kit -> kit_limit] || ![regexp {time_unit\s*:\s*"1ps"} $kit]} {
  error "$::env(DFF_LIBERTY) gives no default_max_transition in ps"
}
if {![regexp {\n *time_unit *: *"1ps";} $text]} {
  error "$model does not give its times in ps"
}
if {![regsub -all {\n( *)direction : (input|output);} $text "&\n\\1max_transition : $kit_limit;" text]} {
  error "$model has no pin to give a slew limit"
}

# Without a tree the model still gives the clock pin an insertion delay, that of the bare clock
# nets (over 3 ns), while its arcs are timed with an ideal clock. The level above takes that
# insertion off every clock-to-output arc under an ideal clock, so the figures go until the tree
# is built.
if {!$routed} {
  set clock_tree_path {\n *timing\(\) \{\n *timing_sense : \w+;\n *timing_type : (min|max)_clock_tree_path;(\n *cell_(rise|fall)\(scalar\) \{\n *values\("[^"]*"\);\n *\})+\n *\}}
  if {[regsub -all $clock_tree_path $text {} text] != 2} {
    error "$model does not give the clock one insertion delay each way"
  }
}
set file [open $model w]
puts -nonewline $file $text
close $file

# HOLD VIEW
# write_timing_model gives each clock-to-output arc one table, that of the latest path. In a hold
# check at the level above it then launches late: u_assoc's sts_gated_count[3] read 18.7 ps less
# hold slack in flat timing than at the top (runs S5 and F4), 21.2 ps of spread between its latest
# and earliest nominal arrival. For each output, the latest and earliest arrival from the clock at
# each edge, without derates (the level above puts its own on the arcs), are written beside the
# model, and scripts/hold_view.py makes from both a view that the level above reads for its
# early paths.
if {$routed} {
  unset_timing_derate
  set spread $views/${design}_$corner.spread
  set stream [open $spread w]
  puts $stream "# output\tedge\tlatest_ps\tearliest_ps, nominal arrivals from the clock"
  set count 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set times {}
      foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -${edge}_to $port]
        if {![llength $paths]} {
          break
        }
        set path [lindex $paths 0]
        # An arc from an input, through the partition, keeps its one table.
        if {[[get_property $path startpoint] is_top_level_port]} {
          break
        }
        lappend times [get_property [lindex [get_property $path points] end] arrival]
      }
      if {[llength $times] == 2} {
        puts $stream [join [list $name $edge {*}$times] \t]
        incr count
      }
    }
  }
  close $stream
  puts "VIEW $count output edges with their arrival spread"
}
