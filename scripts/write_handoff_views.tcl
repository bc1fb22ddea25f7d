# Hand-off views of one level, mode and corner

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc stop {message} {
  puts "handoff_views: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$path is missing or empty"
  }
  return $path
}

# Capture what a report command prints
proc captured {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  if {$status} {
    stop "[lindex $args 0] failed: $result"
  }
  return $text
}

# Worst slack and its path over the given path ends, in ps
proc worst_path {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    stop "no $side path found"
  }
  return $worst
}

set ::handoff_scripts [file dirname [file normalize [info script]]]
set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set role [setting HANDOFF_ROLE]
if {$level ni {fpi_lane peregrine_fpi} || $mode ni {func shift} || $corner ni {SS TT FF}
    || $role ni {model timing}} {
  stop "no views for level '$level', mode '$mode', corner '$corner', role '$role'"
}
sta::set_thread_count [setting HANDOFF_THREADS 2]
puts "handoff_views: $level, $mode mode, $corner, $role"

# Find the corner's cell libraries
# The kit's config.mk names them by template, one set for each threshold
# voltage, as the flat timing script reads them. A glob would also take a
# second SIMPLE_RVT_FF library that the kit ships beside the flow's.
set platform $::env(FLOW_HOME)/platforms/asap7
set channel [open [need_file $platform/config.mk]]
set config_text [string map [list "\\\n" " "] [read $channel]]
close $channel
set template [dict get {SS WC_NLDM_LIB_FILES_T TT TC_NLDM_LIB_FILES_T FF BC_NLDM_LIB_FILES_T} $corner]
if {![regexp -line "^export\\s+$template\\s*=\\s*(.*)\$" $config_text -> names]} {
  stop "no $template in $platform/config.mk"
}
set libraries {}
foreach threshold {L R SL} {
  foreach name $names {
    lappend libraries [need_file [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $threshold] $name]]
  }
}

# Read the libraries and the macros' views
source $platform/liberty_suppressions.tcl
puts "handoff_views: reading [llength $libraries] cell libraries"
foreach library $libraries {
  read_liberty $library
}
foreach library [setting HANDOFF_MACRO_LIBS none] {
  if {$library ne "none"} {
    puts "handoff_views: macro view $library"
    read_liberty [need_file $library]
  }
}

# Read the routed database and its parasitics
read_db [need_file [setting HANDOFF_ODB]]
set spef [need_file [setting HANDOFF_SPEF]]
if {[catch {read_spef $spef} result] || $result == 0} {
  stop "read_spef $spef failed: $result"
}

# Check the annotation
# Every driver with a load must have parasitics, since sign-off extracts every
# loaded net. Drivers without a load have no wire and are only counted.
set annotation [captured report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation printed no driver counts"
}
set loaded {}
set in_list 0
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated drivers*" $line]} {
    set in_list 0
  } elseif {[string match "Found * unannotated drivers*" $line]} {
    set in_list 1
  } elseif {$in_list && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
      stop "report_parasitic_annotation named '$name', which is neither pin nor port"
    }
    if {[llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
      lappend loaded $name
    }
  }
}
puts "handoff_views: $unannotated unannotated drivers, [llength $loaded] of them loaded, $partial partially annotated"
if {[llength $loaded] > 0 || $partial > 0} {
  stop "[llength $loaded] loaded drivers without parasitics, $partial partially annotated: [lrange $loaded 0 9]"
}

# Read the constraints as sign-off reads them, with the built tree
# The timing models take no driving cell (WRITE_VIEWS), which
# write_timing_model would count into every arc and the parent again. The
# flow's free scan_en (FLOW_SCAN_FREE) is left out, as in sign-off.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(FLOW_SCAN_FREE)
if {$role eq "model"} {
  set ::env(WRITE_VIEWS) 1
} else {
  unset -nocomplain ::env(WRITE_VIEWS)
}
set sdc [need_file [setting HANDOFF_SDC]]
if {[catch {read_sdc $sdc} result]} {
  stop "read_sdc $sdc failed: $result"
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    stop "clock [get_name $clock] is not propagated"
  }
}

if {$role eq "model"} {
  # Write the timing model
  # The clocks' source latency is left as the SDC gives it. The usual
  # set_clock_latency -source 0 would replace the propagated source latency
  # of the top's generated clocks, and the divider's delay with it.
  set lib [setting HANDOFF_LIB]
  write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $lib
  need_file $lib
  puts "handoff_views: timing model $lib"

  # Classify the ports, for the check that the model carries their arcs
  # A port that reaches a register or is driven by one must have arcs, unless
  # case analysis holds it constant. Supplies and clocks are listed as such.
  set ports_out [setting HANDOFF_PORTS]
  set file [open $ports_out w]
  puts $file "port\tdirection\tkind"
  set count {}
  set port_rows {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
      set kind supply
    } elseif {[sta::is_clock_src $pin]} {
      set kind clock
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      set kind constant
    } elseif {$direction eq "input"} {
      set kind [expr {[llength [get_fanout -from $port -flat -endpoints_only]] > 0 ? "timed" : "unread"}]
    } else {
      set kind [expr {[llength [get_fanin -to $port -flat -startpoints_only]] > 0 ? "timed" : "undriven"}]
    }
    dict incr count $kind
    lappend port_rows [list [get_full_name $port] $direction $kind]
    puts $file [join [list [get_full_name $port] $direction $kind] \t]
  }
  close $file
  puts "handoff_views: ports [join [lmap {kind number} $count {string cat "$number $kind"}] {, }], listed in $ports_out"

  # Write the abstract
  if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
    need_file $::env(HANDOFF_LEF)
    puts "handoff_views: abstract $::env(HANDOFF_LEF)"
  }

  # Add the arcs of the ports timed on generated clocks, and measure the
  # others for view_check.py (generated_clock_arcs.tcl), with the kit's
  # tables of the output ports' drivers
  source [file join $::handoff_scripts generated_clock_arcs.tcl]
  arcs::add $lib $port_rows [setting HANDOFF_ARCS] $libraries
  puts "handoff_views: PASS"
  exit 0
}

# Write the constraints as read
set sdc_out [setting HANDOFF_SDC_OUT]
write_sdc -no_timestamp $sdc_out
need_file $sdc_out
puts "handoff_views: constraints $sdc_out"

# Take the slack over every path
set setup [worst_path max]
set hold [worst_path min]

# Take the slack across the lane boundaries
# The path ends are those of the flat timing script: the lanes' data inputs,
# whose checks the lane models hold, and the endpoints that the lanes' data
# outputs reach at the top.
set boundary_setup {{} {} {}}
set boundary_hold {{} {} {}}
if {$level eq "peregrine_fpi"} {
  set lanes [get_cells -quiet -filter "ref_name == fpi_lane" *]
  if {[llength $lanes] != 8} {
    stop "[llength $lanes] instances of fpi_lane, not 8"
  }
  set inputs {}
  set outputs {}
  foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane] {
      set name [get_property $pin lib_pin_name]
      if {$name in {clk_core clk_half scan_en test_mode}} {
        continue
      }
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        lappend inputs $pin
      } elseif {$direction eq "output"} {
        lappend outputs $pin
      }
    }
  }
  set ends [concat $inputs [get_fanout -from $outputs -flat -endpoints_only]]
  puts "handoff_views: [llength $inputs] lane data inputs and [llength $ends] boundary path ends in all"
  set boundary_setup [worst_path max -to $ends]
  set boundary_hold [worst_path min -to $ends]
}

# Report the worst paths
set report [open [setting HANDOFF_REPORT] w]
foreach side {max min} {
  puts $report [captured report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -digits 1]
  if {$level eq "peregrine_fpi"} {
    puts $report [captured report_checks -path_delay $side -to $ends -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap input_pins} -digits 1]
  }
}
close $report

# Write the summary
set summary [setting HANDOFF_SUMMARY]
set file [open $summary w]
puts $file [join {level mode corner setup_wns_ps hold_wns_ps boundary_setup_ps boundary_hold_ps
  setup_start setup_end hold_start hold_end} \t]
set figures [lmap value [list [lindex $setup 0] [lindex $hold 0] [lindex $boundary_setup 0] [lindex $boundary_hold 0]] {
  expr {$value eq "" ? "" : [format %.1f $value]}
}]
puts $file [join [list $level $mode $corner {*}$figures {*}[lrange $setup 1 2] {*}[lrange $hold 1 2]] \t]
close $file
puts [format "handoff_views: %s %s %s setup WNS %s ps (%s to %s), hold WNS %s ps (%s to %s)" $level $mode $corner \
  [lindex $figures 0] {*}[lrange $setup 1 2] [lindex $figures 1] {*}[lrange $hold 1 2]]
if {$level eq "peregrine_fpi"} {
  puts [format "handoff_views: across lane boundaries setup %s ps, hold %s ps" {*}[lrange $figures 2 3]]
}
puts "handoff_views: PASS"
exit 0
