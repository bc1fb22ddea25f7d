# Setup slack by path class

# Read in openroad: CLASS_LEVEL is fpi_lane or peregrine_fpi, CLASS_ODB the
# database, CLASS_SDC the constraints, CLASS_LIB_FILES the libraries of one
# corner and CLASS_OUT the table to write. The constraints take the core
# period from CORE_PERIOD_PS and the mode from SIGNOFF_MODE. CLASS_TREE = 1
# reads the constraints with the built tree; CLASS_SPEF names a parasitics
# file, else placement parasitics are estimated. CLASS_PATHS, where set, gets
# the worst path of each class in full. CLASS_ONLY, where set, is a regular
# expression that picks the classes to time by name. The table also gives the
# seconds that each class took.

proc stop {message} {
  puts "timing_classes: FAIL $message"
  exit 1
}

foreach name {CLASS_LEVEL CLASS_ODB CLASS_SDC CLASS_LIB_FILES CLASS_OUT PLATFORM_DIR SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {CLASS_ODB CLASS_SDC CLASS_SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} {
    stop "$name names no readable file: $::env($name)"
  }
}

# Read the design
set started [clock milliseconds]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CLASS_LIB_FILES) {
  if {![file readable $lib]} {
    stop "no library $lib"
  }
  read_liberty $lib
}
read_db $::env(CLASS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built [expr {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE) == 1}]
read_sdc $::env(CLASS_SDC)
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}
puts "timing_classes: $::env(CLASS_LEVEL), mode $::env(SIGNOFF_MODE), clk_core [get_property [get_clocks clk_core] period] ps"
# Time the whole design first: on the top's database with the tree, a
# filtered search from a fresh session did not end, and returns at once after
# a full update (scripts/top_read_paths.tcl)
report_worst_slack -max -digits 1

# Name the classes
proc inner_pins {args} {
  set found [get_pins -quiet $args]
  if {[llength $found] == 0} {
    stop "no pin matches $args"
  }
  return $found
}
proc cells_named {pattern} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] == 0} {
    stop "no cell matches $pattern"
  }
  return $found
}
proc clock_named {name} {
  set found [get_clocks -quiet $name]
  if {[llength $found] == 0} {
    stop "no clock $name"
  }
  return $found
}
proc is_port {pin} {
  return [expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}]
}

# Find the worst path between registers of two clocks. A search filtered from
# a list of the top's registers did not end (run classes-1228-1), so the
# search runs from the launch clock and drops the paths that start or end at
# a port. A port path can hide the register paths behind it at its endpoint,
# so such endpoints are searched again with more paths each until a register
# path or the end of their paths shows.
proc clock_pair_path {launch capture} {
  set launch_clock [clock_named $launch]
  set capture_clock [clock_named $capture]
  set slacks {}
  set pins {}
  set depth 1
  set searched_again 0
  set to_arguments [list -to $capture_clock]
  while {1} {
    set listed {}
    set found {}
    foreach path [find_timing_paths -from $launch_clock {*}$to_arguments -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count $depth -sort_by_slack] {
      set end [get_property $path endpoint]
      set end_name [get_full_name $end]
      if {[dict exists $found $end_name] || [is_port $end]} {
        continue
      }
      dict set pins $end_name $end
      dict incr listed $end_name
      if {[is_port [get_property $path startpoint]]
          || [get_name [get_property $path endpoint_clock]] ne $capture} {
        continue
      }
      if {[dict get $listed $end_name] <= $depth} {
        dict set found $end_name [get_property $path slack]
      }
    }
    set still {}
    dict for {end_name count} $listed {
      if {[dict exists $found $end_name]} {
        dict set slacks $end_name [dict get $found $end_name]
      } elseif {$count >= $depth} {
        lappend still [dict get $pins $end_name]
      }
    }
    if {[llength $still] == 0} {
      break
    }
    incr searched_again [llength $still]
    set depth [expr {2 * $depth}]
    if {$depth > 256} {
      stop "$launch to $capture: [llength $still] endpoints undecided after 256 paths each"
    }
    set to_arguments [list -to $still]
  }
  puts "timing_classes: $launch to $capture, [dict size $pins] endpoints, $searched_again searched again, $depth paths deep"
  if {[dict size $slacks] == 0} {
    return {}
  }

  # Count the failing endpoints and search the worst one again for its path
  set worst_end ""
  set failing 0
  dict for {end_name slack} $slacks {
    if {$slack < 0.0} {
      incr failing
    }
    if {$worst_end eq "" || $slack < [dict get $slacks $worst_end]} {
      set worst_end $end_name
    }
  }
  foreach path [find_timing_paths -from $launch_clock -to [dict get $pins $worst_end] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count $depth -sort_by_slack] {
    if {![is_port [get_property $path startpoint]]
        && [get_name [get_property $path endpoint_clock]] eq $capture} {
      return [list $path $failing]
    }
  }
  stop "$launch to $capture: the worst path to $worst_end was not found again"
}

set registers [all_registers]
set inputs {}
foreach port [all_inputs] {
  if {![string match clk_* [get_full_name $port]]} {
    lappend inputs $port
  }
}
set classes {}
if {$::env(CLASS_LEVEL) eq "fpi_lane"} {
  lappend classes \
    [list "port inputs to registers" [list -from $inputs]] \
    [list "registers to port outputs" [list -to [all_outputs]]] \
    [list "bank select into the products" [list -from [cells_named bank_sel_q*] -to $registers]] \
    [list "coefficient banks (half) into the products" [list -from [cells_named u_bank*] -to $registers]] \
    [list "trim taps into the trim products" [list -from [cells_named trim_coef_q*] -to $registers]] \
    [list "register to register, core" [list clk_core clk_core] pair] \
    [list "register to register, half" [list clk_half clk_half] pair]
} else {
  set srams [cells_named u_latency_buffer.u_sram_*]
  lappend classes \
    [list "exchange, lane to copy register or lane" [list -through [inner_pins u_lane_*/br_out*]]] \
    [list "exchange, copy register to lane" [list -from [cells_named u_exchange.*] -through [inner_pins u_lane_*/nbr_in*]]] \
    [list "window to lanes" [list -from [cells_named u_gearbox.window*] -through [inner_pins u_lane_*/smp_win*]]] \
    [list "bank select to lanes" [list -through [inner_pins u_lane_*/bank_sel]]] \
    [list "lane outputs to the DAC row" [list -through [inner_pins u_lane_*/dac_out*]]] \
    [list "half ports of the lanes" [list -through [inner_pins u_lane_*/coef_* u_lane_*/trim_coef*]]] \
    [list "half reset to the lanes" [list -through [inner_pins u_lane_*/rst_half_n]]] \
    [list "buffer read data, SRAM to gearbox" [list -from $srams -to [cells_named u_gearbox.slice_q*]]] \
    [list "buffer read select to gearbox" [list -from [cells_named u_latency_buffer.u_read.read_select*] -to [cells_named u_gearbox.slice_q*]]] \
    [list "quarter to core" [list clk_quarter clk_core] pair] \
    [list "half to core" [list clk_half clk_core] pair] \
    [list "core to half" [list clk_core clk_half] pair] \
    [list "core to quarter" [list clk_core clk_quarter] pair] \
    [list "half to quarter" [list clk_half clk_quarter] pair] \
    [list "quarter to half" [list clk_quarter clk_half] pair] \
    [list "DAC pins" [list -to [get_ports {dac_data* dac_sync}]]] \
    [list "skew-error input" [list -from [get_ports dac_skew_err*]]] \
    [list "register port inputs" [list -from [get_ports {ctrl_req ctrl_we ctrl_addr* ctrl_wdata*}]]] \
    [list "register port outputs" [list -to [get_ports {ctrl_ack ctrl_rdata*}]]] \
    [list "PCS input" [list -from [get_ports {pcs_data* pcs_valid pcs_sof}]]] \
    [list "scan outputs in this mode" [list -to [get_ports scan_out*]]] \
    [list "registers and lanes, core" [list clk_core clk_core] pair] \
    [list "register to register, PCS" [list clk_pcs clk_pcs] pair]
}

# Time each class
set out [open $::env(CLASS_OUT) w]
puts $out "class\tslack_ps\tendpoints_below_0\tstartpoint\tendpoint\tseconds"
set paths_out ""
if {[info exists ::env(CLASS_PATHS)] && $::env(CLASS_PATHS) ne ""} {
  set paths_out $::env(CLASS_PATHS)
  set channel [open $paths_out w]
  close $channel
}
set only ""
if {[info exists ::env(CLASS_ONLY)]} {
  set only $::env(CLASS_ONLY)
}
set timed 0
foreach class $classes {
  lassign $class name arguments kind
  if {$only ne "" && ![regexp -- $only $name]} {
    continue
  }
  incr timed
  set class_started [clock milliseconds]

  # Find the worst path and count the endpoints below 0
  if {$kind eq "pair"} {
    lassign [clock_pair_path {*}$arguments] path failing
  } else {
    set path [lindex [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set failing 0
    if {$path ne "" && [get_property $path slack] < 0.0} {
      set failing [llength [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0.0]]
      set path [lindex [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack] 0]
    }
  }
  set seconds [format %.1f [expr {([clock milliseconds] - $class_started) / 1000.0}]]
  if {$path eq ""} {
    puts $out "$name\tnone\t0\t-\t-\t$seconds"
    puts [format "timing_classes: %-46s no path  (%s s)" $name $seconds]
    continue
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%s\t%.1f\t%d\t%s\t%s\t%s" $name $slack $failing $start $end $seconds]
  puts [format "timing_classes: %-46s %8.1f ps  %5d below 0  %s -> %s  (%s s)" $name $slack $failing $start $end $seconds]
  flush stdout

  # Write the worst path in full
  if {$paths_out ne ""} {
    set channel [open $paths_out a]
    puts $channel "Class: $name"
    close $channel
    set options {-format full_clock_expanded -fields {fanout cap slew} -digits 1}
    sta::parse_report_path_options timing_classes options full 1
    sta::redirect_file_append_begin $paths_out
    sta::report_path_ends [list $path]
    sta::redirect_file_end
  }
}
close $out
if {$timed == 0} {
  stop "CLASS_ONLY matches no class: $only"
}
puts [format "timing_classes: wrote %s, %d classes in %.1f s" $::env(CLASS_OUT) $timed \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
