# An object query in an SDC that matches nothing is an error here, not a warning, so that a
# stale name stops the flow.
proc checked_query {command arguments} {
  if {"-of_objects" ni $arguments && "-quiet" ni $arguments && [llength $arguments]} {
    set options [lrange $arguments 0 end-1]
    foreach pattern [lindex $arguments end] {
      if {![llength [::unchecked_$command -quiet {*}$options $pattern]]} {
        error "$command $pattern matches nothing"
      }
    }
  }
  return [::unchecked_$command {*}$arguments]
}

proc read_constraints {file} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::unchecked_$command
    proc ::$command {args} "checked_query $command \$args"
  }
  set code [catch {read_sdc $file} message]
  foreach command $commands {
    rename ::$command {}
    rename ::unchecked_$command ::$command
  }
  if {$code} {
    error $message
  }
}
