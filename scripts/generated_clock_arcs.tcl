# Arcs for ports on generated clocks

# write_timing_model writes arcs only against clocks defined on ports, so a
# port timed on clk_half or clk_quarter gets none. Such a port is measured
# against clk_core, which those clocks are divided from, in the same session,
# and its arcs are added to the model. Uncertainty, reconvergence pessimism
# and derates are left out, as the model writer leaves them out. An arc
# against clk_core stands for every clk_core edge although the register takes
# every second or fourth, so a parent is conservative in setup and exact in
# hold.

namespace eval arcs {
  # Ports of each direction with write_timing_model's arcs that are measured
  # for the comparison
  variable compare_count 48
  # Kit Liberty files of the session, their texts and parsed driver arcs
  variable kit_files {}
  variable kit_texts {}
  variable kit_arcs {}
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
  set clock [$path_end target_clk]
  if {$clock eq "NULL" || $clock eq ""} {
    return ""
  }
  return [clock_source_port $clock]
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
# setup is the largest of data delay + setup time - capture clock delay, and
# hold the largest of capture clock delay + hold time - data delay, over the
# paths to every endpoint of the port's fan-out, for each input edge. The
# capture clock delay runs from the master port through the divider.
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

# End of the brace block that opens at the first "{" at or after start
proc arcs::block_end {text start} {
  set open [string first "\{" $text $start]
  if {$open < 0} {
    stop "no block at $start"
  }
  set depth 0
  set length [string length $text]
  for {set position $open} {$position < $length} {incr position} {
    set char [string index $text $position]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $position
      }
    }
  }
  stop "unclosed block at $start"
}

# Numbers of a Liberty index or values string
proc arcs::numbers {text} {
  set values {}
  foreach item [split [string map [list "\\\n" " " "\"" " " "\n" " "] $text] ", "] {
    if {$item eq ""} {
      continue
    }
    if {![string is double -strict $item]} {
      stop "'$item' is not a number in a Liberty table"
    }
    lappend values $item
  }
  return $values
}

# Text of a kit cell, from the session's Liberty files
proc arcs::kit_cell {cell} {
  variable kit_files
  variable kit_texts
  set found {}
  foreach file $kit_files {
    if {![dict exists $kit_texts $file]} {
      set channel [open $file rb]
      set data [read $channel]
      close $channel
      if {[string match "*.gz" $file]} {
        set data [zlib gunzip $data]
      }
      dict set kit_texts $file [encoding convertfrom utf-8 $data]
    }
    set text [dict get $kit_texts $file]
    set start [string first "cell ($cell)" $text]
    if {$start >= 0} {
      lappend found [list $file $text $start]
    }
  }
  if {[llength $found] != 1} {
    stop "cell $cell is in [llength $found] of the session's kit libraries, not one"
  }
  lassign [lindex $found 0] file text start
  return [list $file $text [string range $text $start [block_end $text $start]]]
}

# The kit's combinational arc of a driver cell into its output pin:
# dict with from, sense and the tables cell_rise, cell_fall, rise_transition
# and fall_transition, each {slew axis, load axis, rows}
proc arcs::kit_arc {cell out_pin} {
  variable kit_arcs
  if {[dict exists $kit_arcs $cell,$out_pin]} {
    return [dict get $kit_arcs $cell,$out_pin]
  }
  lassign [kit_cell $cell] file library cell_text
  set pin_start [string first "pin ($out_pin)" $cell_text]
  if {$pin_start < 0} {
    stop "no pin $out_pin in cell $cell of $file"
  }
  set pin_text [string range $cell_text $pin_start [block_end $cell_text $pin_start]]
  set groups {}
  set position 0
  while {[set start [string first "timing ()" $pin_text $position]] >= 0} {
    set end [block_end $pin_text $start]
    lappend groups [string range $pin_text $start $end]
    set position $end
  }
  if {[llength $groups] != 1} {
    stop "cell $cell has [llength $groups] timing groups on $out_pin, not one"
  }
  set group [lindex $groups 0]
  if {![regexp {related_pin\s*:\s*"?([^";\s]+)"?\s*;} $group -> from]
      || ![regexp {timing_sense\s*:\s*(\w+)\s*;} $group -> sense]
      || ([regexp {timing_type\s*:\s*(\w+)\s*;} $group -> type] && $type ne "combinational")} {
    stop "the timing group of $cell/$out_pin is not a combinational arc with a sense"
  }
  if {$sense ni {positive_unate negative_unate}} {
    stop "the arc of $cell/$out_pin is $sense"
  }
  set arc [dict create from $from sense $sense]
  foreach name {cell_rise cell_fall rise_transition fall_transition} {
    if {![regexp "$name\\s*\\((\\w+)\\)\\s*\\\{\\s*index_1\\s*\\((\[^)\]*)\\)\\s*;\\s*index_2\\s*\\((\[^)\]*)\\)\\s*;\\s*values\\s*\\((\[^)\]*)\\)\\s*;" \
          $group -> template index_1 index_2 values]} {
      stop "no $name table with two indices in $cell/$out_pin"
    }
    # The template must put the input transition first and the load second
    set template_start [string first "lu_table_template ($template)" $library]
    if {$template_start < 0} {
      stop "no template $template in $file"
    }
    set template_text [string range $library $template_start [block_end $library $template_start]]
    if {![regexp {variable_1\s*:\s*input_net_transition\s*;} $template_text]
        || ![regexp {variable_2\s*:\s*total_output_net_capacitance\s*;} $template_text]} {
      stop "template $template of $file is not input transition by output load"
    }
    set slews [numbers $index_1]
    set loads [numbers $index_2]
    set flat [numbers $values]
    if {[llength $flat] != [llength $slews] * [llength $loads]} {
      stop "$name of $cell/$out_pin has [llength $flat] values for [llength $slews] by [llength $loads]"
    }
    set rows {}
    for {set row 0} {$row < [llength $slews]} {incr row} {
      lappend rows [lrange $flat [expr {$row * [llength $loads]}] [expr {($row + 1) * [llength $loads] - 1}]]
    }
    dict set arc $name [list $slews $loads $rows]
  }
  dict set kit_arcs $cell,$out_pin $arc
  return $arc
}

# Segment of an axis for a value: lower index and fraction, extrapolating
# from the end segments, as OpenSTA's table lookup does
proc arcs::axis_segment {axis value} {
  set last [expr {[llength $axis] - 2}]
  if {$last < 0} {
    stop "a table axis has one point"
  }
  set index 0
  while {$index < $last && $value >= [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  set low [lindex $axis $index]
  set high [lindex $axis [expr {$index + 1}]]
  return [list $index [expr {($value - $low) / double($high - $low)}]]
}

# Bilinear value of a table {slews loads rows} at a slew and a load
proc arcs::lookup {table slew load} {
  lassign $table slews loads rows
  lassign [axis_segment $slews $slew] row row_fraction
  lassign [axis_segment $loads $load] column column_fraction
  set next_row [expr {$row + 1}]
  set next_column [expr {$column + 1}]
  set v00 [lindex $rows $row $column]
  set v01 [lindex $rows $row $next_column]
  set v10 [lindex $rows $next_row $column]
  set v11 [lindex $rows $next_row $next_column]
  return [expr {(1 - $row_fraction) * (1 - $column_fraction) * $v00 + (1 - $row_fraction) * $column_fraction * $v01
    + $row_fraction * (1 - $column_fraction) * $v10 + $row_fraction * $column_fraction * $v11}]
}

# Port that a clock comes from: the master's for a generated clock
proc arcs::clock_source_port {clock} {
  variable masters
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

# Clock edges that launch paths to an output port: list of {clock edge}
proc arcs::output_launches {port} {
  set launches {}
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      if {[llength [find_timing_paths -path_delay max -${edge}_from $clock -to $port \
             -group_path_count 1 -endpoint_path_count 1]] > 0} {
        lappend launches [list $clock $edge]
      }
    }
  }
  return $launches
}

# Output arc of a port for one launching clock edge, in ps
# The tables follow write_timing_model's own rule: at each load point of the
# driver's kit table, the latest arrival at the port less the driver's delay
# at the port's model capacitance (its load without the external load) plus
# the driver's delay at that point, at the transition on the driver's input.
# The transitions are the driver's at the same points. Returns a dict with
# related, type, loads and the four tables as lists over the loads.
proc arcs::output_arc {port clock edge capacitance} {
  set name [get_full_name $port]
  set related [clock_source_port $clock]
  if {$related eq ""} {
    stop "the clock [get_name $clock] of output $name comes from no port"
  }
  # The port's driver, a kit cell with one arc into its output
  # The fan-in's cells hold the top instance for the port itself
  set cells {}
  foreach cell [get_fanin -to $port -flat -pin_levels 1 -only_cells] {
    if {[get_full_name $cell] ne ""} {
      lappend cells $cell
    }
  }
  if {[llength $cells] != 1} {
    stop "output $name has [llength $cells] driving cells, not one"
  }
  set cell [lindex $cells 0]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] != 1} {
    stop "the driver [get_full_name $cell] of $name has [llength $outputs] outputs"
  }
  set master [get_property $cell ref_name]
  set arc [kit_arc $master [get_property [lindex $outputs 0] lib_pin_name]]
  set input [get_pins -quiet [get_full_name $cell]/[dict get $arc from]]
  if {[llength $input] != 1} {
    stop "no pin [dict get $arc from] on [get_full_name $cell]"
  }
  set waveform [$clock waveform]
  set edge_time [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]
  set loads [lindex [dict get $arc cell_rise] 1]
  set result [dict create related $related type [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}] \
    loads $loads driver $master]
  foreach out_edge {rise fall} {
    set found [find_timing_paths -path_delay max -${edge}_from $clock -${out_edge}_to $port \
      -group_path_count 100 -endpoint_path_count 100]
    if {[llength $found] == 0} {
      stop "no $out_edge path from [get_name $clock] $edge to $name"
    }
    set arrival ""
    foreach path_end $found {
      set value [expr {([[$path_end path] arrival] - $edge_time) * 1e12}]
      if {$arrival eq "" || $value > $arrival} {
        set arrival $value
      }
    }
    set in_edge [expr {[dict get $arc sense] eq "positive_unate" ? $out_edge : ($out_edge eq "rise" ? "fall" : "rise")}]
    set slew [get_property $input slew_max_$in_edge]
    set delay_table [dict get $arc cell_$out_edge]
    set slew_table [dict get $arc ${out_edge}_transition]
    if {[lindex $slew_table 1] ne $loads || [lindex $delay_table 1] ne $loads} {
      stop "the tables of $master have different load axes"
    }
    set self [lookup $delay_table $slew $capacitance]
    dict set result cell_$out_edge [lmap load $loads {expr {$arrival - $self + [lookup $delay_table $slew $load]}}]
    dict set result ${out_edge}_transition [lmap load $loads {lookup $slew_table $slew $load}]
  }
  return $result
}

# Liberty text of an output arc; template names the one whose loads it uses
proc arcs::output_liberty {arc template} {
  set index [join [lmap load [dict get $arc loads] {format %.5f $load}] ",  "]
  set text "      timing() \{\n        related_pin : \"[dict get $arc related]\";\n        timing_type : [dict get $arc type];\n"
  foreach name {cell_rise rise_transition cell_fall fall_transition} {
    append text "        $name\($template\) \{\n          index_1(\"$index\");\n"
    append text "          values(\"[join [lmap value [dict get $arc $name] {format %.5f $value}] ,]\");\n        \}\n"
  }
  append text "      \}\n"
  return $text
}

# Name of the model's template over the given loads, adding one if none fits
proc arcs::load_template {text_name loads} {
  upvar 1 $text_name text
  set last_end -1
  set number 0
  foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
    if {[regexp {template_(\d+)} $name -> count] && $count > $number} {
      set number $count
    }
    if {[regexp {variable_1\s*:\s*total_output_net_capacitance} $body]
        && [regexp {index_1\("([^"]*)"\)} $body -> index]} {
      set axis [numbers $index]
      if {[llength $axis] == [llength $loads]} {
        set same 1
        foreach a $axis b $loads {
          if {abs($a - $b) > 1e-4} {
            set same 0
          }
        }
        if {$same} {
          return $name
        }
      }
    }
  }
  set name template_[incr number]
  set last [string last "lu_table_template(" $text]
  if {$last < 0} {
    stop "the model has no table template"
  }
  set end [block_end $text $last]
  set index [join [lmap load $loads {format %.5f $load}] ",  "]
  set text [string replace $text $end $end "\}\n  lu_table_template($name) \{\n    variable_1 : total_output_net_capacitance;\n    index_1(\"$index\");\n  \}"]
  return $name
}

# A port's capacitance in the model
proc arcs::model_capacitance {text name} {
  set start [string first "pin(\"$name\")" $text]
  if {$start < 0} {
    stop "pin $name is not in the model"
  }
  set body [string range $text $start [block_end $text $start]]
  if {![regexp {capacitance\s*:\s*([-0-9.eE+]+)\s*;} $body -> value]} {
    stop "pin $name has no capacitance in the model"
  }
  return $value
}

# Measure the timed ports, add the arcs that the model lacks, write the table
# Ports that carry the model writer's own arcs are measured as well, up to
# compare_count of each direction, so that view_check.py compares the two.
# ports: list of {name direction kind}
proc arcs::add {lib ports table libraries} {
  variable compare_count
  variable kit_files
  set kit_files $libraries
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

  # The ports to measure: every timed one without an arc, and every step-th
  # of those with one (at most compare_count of each direction)
  set chosen {}
  foreach direction {input output} {
    set with_arc {}
    foreach row $ports {
      lassign $row name port_direction kind
      if {$kind ne "timed" || $port_direction ne $direction} {
        continue
      }
      if {[dict exists $armed $name]} {
        lappend with_arc $name
      } else {
        lappend chosen [list $name $direction 0]
      }
    }
    set step [expr {max(1, ([llength $with_arc] + $compare_count - 1) / $compare_count)}]
    for {set position 0} {$position < [llength $with_arc]} {incr position $step} {
      lappend chosen [list [lindex $with_arc $position] $direction 1]
    }
  }
  puts "handoff_views: measuring the arcs of [llength $chosen] ports"

  set rows {}
  set added {}
  set unmeasured {}
  set added_inputs 0
  set added_outputs 0
  foreach item $chosen {
    lassign $item name direction has_arc
    set port [get_ports $name]
    set role [expr {$has_arc ? "compared" : "added"}]
    if {$direction eq "input"} {
      set measured [input_arcs $port]
      if {$measured eq ""} {
        if {!$has_arc} {
          lappend unmeasured $name
        }
        continue
      }
      lassign $measured related values
      foreach key {setup,rise setup,fall hold,rise hold,fall} {
        lappend rows [join [list $name $role $related [string map {, _} $key] [format %.5f [dict get $values $key]]] \t]
      }
      if {!$has_arc} {
        dict set added $name [liberty $related $values]
        incr added_inputs
      }
      continue
    }

    # An output: one arc for each clock edge that launches paths to it. A
    # port with the model's own arcs is compared on its port clocks; one
    # without gets every edge's arc.
    set capacitance [model_capacitance $text $name]
    set pin_text ""
    foreach launch [output_launches $port] {
      lassign $launch clock edge
      if {$has_arc && [get_property $clock is_generated]} {
        stop "output $name has the model's arcs but also paths from [get_name $clock], which it can't hold"
      }
      set arc [output_arc $port $clock $edge $capacitance]
      set related [dict get $arc related]
      set type [dict get $arc type]
      foreach group {cell_rise rise_transition cell_fall fall_transition} {
        set position 0
        foreach value [dict get $arc $group] {
          lappend rows [join [list $name $role $related $type.$group.$position [format %.5f $value]] \t]
          incr position
        }
      }
      if {!$has_arc} {
        append pin_text [output_liberty $arc [load_template text [dict get $arc loads]]]
      }
    }
    if {!$has_arc} {
      if {$pin_text eq ""} {
        lappend unmeasured $name
        continue
      }
      dict set added $name $pin_text
      incr added_outputs
    }
  }
  if {[llength $unmeasured] > 0} {
    stop "[llength $unmeasured] timed ports without an arc could not be measured: [lrange $unmeasured 0 9]"
  }

  # Add the arcs before each bare pin's closing brace
  foreach name [dict keys $added] {
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} {
      stop "pin $name is not in $lib"
    }
    set line_end [string last "\n" $text [block_end $text $start]]
    set text [string replace $text $line_end $line_end "\n[string trimright [dict get $added $name] \n]\n"]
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
  puts "handoff_views: measured the arcs of $measured_count ports, added those of $added_inputs inputs and $added_outputs outputs to the model, table $table"
}
