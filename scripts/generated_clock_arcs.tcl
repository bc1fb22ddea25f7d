# Setup and hold arcs for the input ports that a level times on its
# generated clocks
#
# Sourced by write_handoff_views.tcl in a model session, after
# write_timing_model. OpenSTA's write_timing_model writes arcs only against
# clocks defined on ports, so a port timed on clk_half or clk_quarter (the
# top's dac_skew_err inputs and some scan ports in func mode) gets none. This
# step measures an input's arcs against the port clock that the generated
# clock is divided from (clk_core), in the same session and corner, and adds
# them to the model:
#   setup_rising = max (data delay + setup time - capture clock delay)
#   hold_rising  = max (capture clock delay + hold time - data delay)
# over the paths from the port to each endpoint of its fan-out, for a rising
# and a falling input. The clock delay runs from the master port and holds the
# divider, as the generated clock's propagated latency does. Uncertainty,
# reconvergence pessimism and on-chip variation derates are left out, as
# write_timing_model leaves them out.
#
# The same measurement is made on some of the inputs that write_timing_model
# gave arcs, and written to a table beside the model, so that view_check.py
# compares the two.
#
# An arc against clk_core stands for the generated clock's edges, which fall
# on every second or fourth clk_core edge: a parent that checks such an input
# at every clk_core edge is conservative in setup and exact in hold.
#
# Outputs launched on a generated clock are left without arcs: the output
# tables that write_timing_model writes for a port clock could not be
# reproduced by measurement here, so no such table is written.

namespace eval arcs {
  # Inputs with write_timing_model's arcs that are measured for the comparison
  variable compare_count 48
}

# Master port of each generated clock, from the constraints as read
# OpenSTA's Tcl gives a clock no master, and a generated clock's own path
# starts at its source pin, so the constraints are written out and read.
proc arcs::find_masters {scratch} {
  variable masters
  set masters {}
  write_sdc -no_timestamp $scratch
  set channel [open $scratch]
  set text [read $channel]
  close $channel
  file delete $scratch
  foreach line [split [string map [list "\\\n" " "] $text] \n] {
    if {![string match "create_generated_clock *" $line]} {
      continue
    }
    if {![regexp -- {-name\s+\{?([^\s\}]+)\}?} $line -> name]} {
      stop "no name in '$line'"
    }
    if {[regexp -- {-source\s+\[get_ports\s+\{?([^\]\}]+?)\}?\]} $line -> port]} {
      dict set masters $name [string trim $port]
    } else {
      dict set masters $name ""
    }
  }
}

# Port that a path end's capture clock comes from, or "" when it can't be told
proc arcs::clock_port {path_end} {
  variable masters
  set clock [$path_end target_clk]
  if {$clock eq "NULL" || $clock eq ""} {
    return ""
  }
  if {[get_property $clock is_generated]} {
    set name [get_name $clock]
    if {![dict exists $masters $name]} {
      stop "generated clock $name is not in the constraints as written"
    }
    return [dict get $masters $name]
  }
  set sources [get_property $clock sources]
  if {[llength $sources] == 1 && [llength [get_ports -quiet [get_full_name $sources]]] == 1} {
    return [get_full_name $sources]
  }
  return ""
}

# Transition at the start of a data path: rise or fall
# Path's start_path is the first point of the path, not the one before.
proc arcs::start_edge {path} {
  set edge [[$path start_path] edge]
  if {[string match "*rise*" $edge] || $edge eq "^"} {
    return rise
  }
  if {[string match "*fall*" $edge] || $edge eq "v"} {
    return fall
  }
  stop "unknown path edge '$edge'"
}

# Arrival at the start of a data path
proc arcs::start_arrival {path} {
  return [[$path start_path] arrival]
}

# Setup and hold of an input port, in ps, against its capture clock's port
# A path's own arrivals count from its launching clock edge; the path end's
# data arrival adds that edge's offset in the check, so the data delay is
# taken from the path's arrivals.
# Returns {} when a worst path to one of the port's endpoints starts
# elsewhere, or its registers take clocks from more than one port, so that
# the port's arcs can't be told from the others'.
proc arcs::input_arcs {port} {
  set ends [get_fanout -from $port -flat -endpoints_only]
  if {[llength $ends] == 0} {
    return {}
  }
  set values {}
  set related {}
  foreach end $ends {
    foreach {side role} {max setup min hold} {
      foreach to {-rise_to -fall_to} {
        set found [find_timing_paths -path_delay $side $to $end -group_path_count 1 -endpoint_path_count 1]
        foreach path_end $found {
          if {![$path_end is_check]} {
            continue
          }
          set path [$path_end path]
          if {[get_full_name [get_property $path_end startpoint]] ne [get_full_name $port]} {
            return {}
          }
          set port_clock [clock_port $path_end]
          if {$port_clock eq ""} {
            return {}
          }
          lappend related $port_clock
          set data [expr {([$path arrival] - [start_arrival $path]) * 1e12}]
          set clock [expr {[$path_end target_clk_delay] * 1e12}]
          set margin [expr {[$path_end margin] * 1e12}]
          set value [expr {$role eq "setup" ? $data + $margin - $clock : $clock + $margin - $data}]
          set key $role,[start_edge $path]
          if {![dict exists $values $key] || $value > [dict get $values $key]} {
            dict set values $key $value
          }
        }
      }
    }
  }
  set related [lsort -unique $related]
  if {[llength $related] != 1} {
    return {}
  }
  foreach key {setup,rise setup,fall hold,rise hold,fall} {
    if {![dict exists $values $key]} {
      return {}
    }
  }
  return [list $related $values]
}

# Liberty text of an input port's setup and hold arcs
proc arcs::liberty {related values} {
  set text ""
  foreach role {hold setup} {
    append text "      timing() \{\n        related_pin : \"$related\";\n        timing_type : ${role}_rising;\n"
    foreach edge {rise fall} {
      append text "        ${edge}_constraint(scalar) \{\n          values(\"[format %.5f [dict get $values $role,$edge]]\");\n        \}\n"
    }
    append text "      \}\n"
  }
  return $text
}

# Measure the timed inputs, add the arcs that the model lacks, write the table
# ports: list of {name direction kind}
proc arcs::add {lib ports table} {
  variable compare_count
  set channel [open $lib]
  set text [read $channel]
  close $channel
  find_masters $table.sdc

  # The model's arcs carry no on-chip variation derate, as write_timing_model
  # writes them: the parent derates the model's arcs with its own.
  unset_timing_derate

  # Pins of the model and whether each has an arc
  # A timing group belongs to the last pin opened before it.
  set armed {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [string match "*timing()*" $line]} {
      dict set armed $pin 1
    }
  }

  # The inputs to measure: every timed one without an arc, and every step-th
  # of those with one (at most compare_count)
  set chosen {}
  set with_arc {}
  set bare_outputs {}
  foreach row $ports {
    lassign $row name direction kind
    if {$kind ne "timed"} {
      continue
    }
    if {$direction ne "input"} {
      if {![dict exists $armed $name]} {
        lappend bare_outputs $name
      }
      continue
    }
    if {[dict exists $armed $name]} {
      lappend with_arc $name
    } else {
      lappend chosen $name
    }
  }
  set step [expr {max(1, ([llength $with_arc] + $compare_count - 1) / $compare_count)}]
  for {set position 0} {$position < [llength $with_arc]} {incr position $step} {
    lappend chosen [lindex $with_arc $position]
  }
  puts "handoff_views: measuring the arcs of [llength $chosen] inputs"

  set rows {}
  set added {}
  set unmeasured {}
  foreach name $chosen {
    set measured [input_arcs [get_ports $name]]
    set has_arc [dict exists $armed $name]
    if {$measured eq ""} {
      if {!$has_arc} {
        lappend unmeasured $name
      }
      continue
    }
    lassign $measured related values
    set role [expr {$has_arc ? "compared" : "added"}]
    foreach key {setup,rise setup,fall hold,rise hold,fall} {
      lappend rows [join [list $name $role $related [string map {, _} $key] [format %.5f [dict get $values $key]]] \t]
    }
    if {!$has_arc} {
      dict set added $name [liberty $related $values]
    }
  }
  if {[llength $unmeasured] > 0} {
    stop "[llength $unmeasured] timed inputs without an arc could not be measured: [lrange $unmeasured 0 9]"
  }

  # Add the arcs before each bare pin's closing brace
  foreach name [dict keys $added] {
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} {
      stop "pin $name is not in $lib"
    }
    set close [string first "\n    \}" $text $start]
    set text [string replace $text $close $close "\n[string trimright [dict get $added $name] \n]\n"]
  }
  if {[dict size $added] > 0} {
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
  }

  set channel [open $table w]
  puts $channel [join {port role related arc value_ps} \t]
  foreach row $rows {
    puts $channel $row
  }
  close $channel
  set measured_count [llength [lsort -unique [lmap row $rows {lindex [split $row \t] 0}]]]
  puts "handoff_views: measured the arcs of $measured_count inputs, added those of [dict size $added] to the model, table $table"
  if {[llength $bare_outputs] > 0} {
    puts "handoff_views: [llength $bare_outputs] timed outputs have no arc in the model: [lrange $bare_outputs 0 9]"
  }
}
