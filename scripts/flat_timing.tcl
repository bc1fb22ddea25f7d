# Flat timing of the lane hierarchy

set root [file normalize [file join [file dirname [info script]] ..]]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Stop at once where the session cannot go on
proc stop {message} {
  puts "FAIL $message"
  puts "flat_timing: FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$what $path is missing or empty"
  }
  return $path
}

proc input_file {name default} {
  return [need_file [setting $name $default] "$name:"]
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

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Mode, corner and inputs
set mode [setting SIGNOFF_MODE ""]
if {$mode ni {func shift}} {
  stop "SIGNOFF_MODE must be func or shift, not '$mode'"
}
set corner [setting FLAT_CORNER SS]
if {$corner ni {SS FF}} {
  stop "FLAT_CORNER must be SS or FF, not '$corner'"
}
set signoff_dir [setting FLAT_SIGNOFF_DIR $root/build/signoff]
# The sign-off runs of the lane and the top: the base layouts', an ECO's
# (peregrine_fpi_eco1) or a speed grade's (fpi_lane_1228, peregrine_fpi_1228)
set lane_run [setting FLAT_LANE_RUN fpi_lane]
set lane_netlist [input_file FLAT_LANE_NETLIST $signoff_dir/$lane_run/layout/final.v]
set lane_spef [input_file FLAT_LANE_SPEF $signoff_dir/$lane_run/parasitics/$corner.spef]
set top_run [setting FLAT_TOP_RUN peregrine_fpi]
set top_netlist [input_file FLAT_TOP_NETLIST $signoff_dir/$top_run/layout/final.v]
set top_spef [input_file FLAT_TOP_SPEF $signoff_dir/$top_run/parasitics/$corner.spef]
set sdc [input_file FLAT_SDC $root/constraints/peregrine_fpi.sdc]
set out [setting FLAT_OUT $root/build/flat_timing/${mode}_$corner]
# A speed grade's core period goes to the SDC as CORE_PERIOD_PS, the variable
# that its sign-off modes pass. Without FLAT_CORE_PERIOD_PS the SDC must give
# the release's period, so a CORE_PERIOD_PS left in the environment stops the
# session. read_sdc runs the SDC in this scope, where it sets grade_period and
# core_period, so the names here differ from those.
set requested_period [setting FLAT_CORE_PERIOD_PS ""]
if {$requested_period ne ""} {
  if {![string is double -strict $requested_period] || $requested_period <= 0.0} {
    stop "FLAT_CORE_PERIOD_PS must be a period in ps, not '$requested_period'"
  }
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  stop "CORE_PERIOD_PS is $::env(CORE_PERIOD_PS) in the environment, but FLAT_CORE_PERIOD_PS is not set"
}
file mkdir $out
sta::set_thread_count [setting FLAT_THREADS 4]
puts "flat_timing: mode $mode, corner $corner, reports in $out"

# Find the corner's cell libraries
# The kit's config.mk names them by template, one set for each threshold
# voltage, so the list is read from there rather than typed again.
set platform $::env(FLOW_HOME)/platforms/asap7
set config_text [read [set channel [open [input_file FLAT_KIT_CONFIG $platform/config.mk]]]]
close $channel
set config_text [string map [list "\\\n" " "] $config_text]
set template [dict get {SS WC_NLDM_LIB_FILES_T FF BC_NLDM_LIB_FILES_T} $corner]
if {![regexp -line "^export\\s+$template\\s*=\\s*(.*)\$" $config_text -> names]} {
  stop "no $template in $platform/config.mk"
}
set libraries {}
foreach threshold [setting FLAT_THRESHOLDS "L R SL"] {
  foreach name $names {
    set path [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $threshold] $name]
    lappend libraries [need_file $path "library"]
  }
}
set sram_liberty [input_file FLAT_SRAM_LIBERTY $platform/lib/NLDM/fakeregfile_128x64.lib]

# Read the libraries
puts "flat_timing: reading [llength $libraries] cell libraries and the SRAM view"
foreach library $libraries {
  read_liberty $library
}
read_liberty $sram_liberty

# Read and link the netlists
puts "flat_timing: linking $lane_netlist under $top_netlist"
read_verilog $lane_netlist
read_verilog $top_netlist
if {![link_design peregrine_fpi]} {
  stop "peregrine_fpi did not link"
}

# Check the hierarchy
set lane_count 8
set lanes {}
for {set k 0} {$k < $lane_count} {incr k} {
  set lane [get_cells -quiet u_lane_$k]
  if {[llength $lane] != 1} {
    stop "no instance u_lane_$k at the top"
  }
  if {[$lane is_leaf] || [get_property $lane ref_name] ne "fpi_lane"} {
    stop "u_lane_$k is not linked to the netlist of fpi_lane"
  }
  lappend lanes u_lane_$k
}
set extra_lanes [get_cells -quiet u_lane_$lane_count]
if {[llength $extra_lanes] > 0} {
  stop "the top has more than $lane_count lanes"
}
set leaf_count 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} {
    continue
  }
  incr leaf_count
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unlinked] > 0} {
  stop "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 9]"
}
set sram_count [llength [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64" *]]
puts "flat_timing: $leaf_count leaf instances, [llength $lanes] lanes, $sram_count SRAMs, every one linked"
if {$sram_count != 12} {
  stop "$sram_count instances of fakeregfile_128x64, not 12"
}

# Read the parasitics
puts "flat_timing: reading $top_spef and $lane_spef for each lane"
if {[catch {read_spef $top_spef} result] || $result == 0} {
  stop "read_spef $top_spef failed: $result"
}
foreach lane $lanes {
  if {[catch {read_spef -path $lane $lane_spef} result] || $result == 0} {
    stop "read_spef -path $lane $lane_spef failed: $result"
  }
}

# Read the constraints with the built tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {$requested_period ne ""} {
  set ::env(CORE_PERIOD_PS) $requested_period
  puts "flat_timing: reading $sdc with CORE_PERIOD_PS $requested_period"
} else {
  puts "flat_timing: reading $sdc"
}
if {[catch {read_sdc $sdc} result]} {
  stop "read_sdc $sdc failed: $result"
}

# Record the clock periods of a speed grade
if {$requested_period ne ""} {
  set period_file [open $out/clock_periods.tsv w]
  puts $period_file "clock\tperiod_ps"
  foreach clock [all_clocks] {
    set clock_period [get_property $clock period]
    puts $period_file "[get_name $clock]\t[format %.3f $clock_period]"
    puts [format "flat_timing: %s period %.3f ps" [get_name $clock] $clock_period]
  }
  close $period_file
  set timed_period [get_property [get_clocks clk_core] period]
  if {$mode eq "func" && abs($timed_period - $requested_period) > 0.001} {
    stop [format "the constraints give clk_core %.3f ps, not FLAT_CORE_PERIOD_PS %s" $timed_period $requested_period]
  }
}

# Apply on-chip variation
# The SDC sets the same derates. They are set again here so that the flat
# figures carry 5% on cells and nets, and 10% on the typical-only SRAM,
# whatever the SDC holds.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set sram_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Check the clocks
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set family [expr {$mode eq "func" ? {clk_core clk_half clk_quarter} : {clk_core}}]
foreach name [concat $family clk_pcs clk_ctrl] {
  if {$name ni $clocks} {
    stop "the constraints define no clock $name in mode $mode"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    stop "clock [get_name $clock] is not propagated"
  }
}

# Check the annotation
# A driver with no load has no wire, so only loaded drivers count. Every one
# of them must be annotated, because sign-off extracts every loaded net.
set annotation [captured report_parasitic_annotation -report_unannotated]
write_text $out/annotation.rpt $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation printed no driver counts"
}
set loaded {}
set unloaded 0
set in_list 0
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated drivers*" $line]} {
    set in_list 0
    continue
  }
  if {[string match "Found * unannotated drivers*" $line]} {
    set in_list 1
    continue
  }
  set name [string trim $line]
  if {!$in_list || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    stop "report_parasitic_annotation named '$name', which is neither pin nor port"
  }
  set loads [get_fanout -from $pin -flat -pin_levels 1]
  if {[llength $loads] > 1} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
set unannotated_limit 0
puts "flat_timing: $unannotated unannotated drivers ($unloaded without a load, [llength $loaded] with loads), $partial partially annotated"
if {[llength $loaded] > $unannotated_limit || $partial > 0} {
  fail "[llength $loaded] loaded drivers without parasitics (limit $unannotated_limit), $partial partially annotated: [lrange $loaded 0 9]"
}

# Take the summary figures
puts "flat_timing: timing the design"
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Report the worst paths
puts "flat_timing: reporting the worst paths"
set reports {
  setup_paths.rpt {-path_delay max -group_path_count 5 -endpoint_path_count 1}
  hold_paths.rpt {-path_delay min -group_path_count 5 -endpoint_path_count 1}
}
foreach {name options} $reports {
  set text [captured report_checks {*}$options -fields {slew cap input_pins} -digits 1]
  if {![string match *slack* $text]} {
    stop "$name has no path"
  }
  write_text $out/$name $text
}

# Report paths across the lane boundaries
puts "flat_timing: reporting paths across the lane boundaries"
set boundary [get_pins [lmap lane $lanes {string cat $lane /*}]]
# A search with -through the lane pins did not end in 20 minutes in shift mode
# (scan_en is free and enables the lanes' clock gates ahead of its reference
# pin), nor in 27 minutes in func mode. Both modes report the worst paths to
# the registers and ports that the lanes' data pins reach instead: inside the
# lane from its inputs, at the top from its outputs. That needs no filtered
# search.
set data_ports [lmap pin $boundary {
  expr {[lindex [split [get_full_name $pin] /] end] in {clk_core clk_half scan_en test_mode} ? [continue] : $pin}
}]
set boundary_ends [get_fanout -from $data_ports -flat -endpoints_only]
if {[llength $boundary_ends] == 0} {
  stop "the lanes' data pins reach no register or port"
}
set selection [list -to $boundary_ends]
puts "flat_timing: [llength $boundary_ends] endpoints reached from the lanes' data pins"
set boundary_text ""
foreach side {max min} {
  append boundary_text [captured report_checks -path_delay $side {*}$selection \
    -group_path_count 10 -endpoint_path_count 1 -fields {slew cap input_pins} -digits 1]
}
if {[regexp -all {slack \(} $boundary_text] < 2} {
  stop "no setup or no hold path crosses a lane boundary"
}
write_text $out/boundary_paths.rpt $boundary_text
foreach side {max min} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  set boundary_worst($side) $worst
}
set boundary_setup $boundary_worst(max)
set boundary_hold $boundary_worst(min)

# Report the paths into the lanes' half-clock ports
# These are the top's half paths to the lanes, which the lane's own budget
# gives 1,291.7 ps in func mode; they are reported apart from the rest.
set half_pins [lmap pin $data_ports {
  expr {[regexp {^(coef_|trim_coef|rst_half_n)} [lindex [split [get_full_name $pin] /] end]] ? $pin : [continue]}
}]
if {[llength $half_pins] == 0} {
  stop "no lane half-clock port found"
}
set half_ends [get_fanout -from $half_pins -flat -endpoints_only]
if {[llength $half_ends] == 0} {
  stop "the lanes' half-clock ports reach no register"
}
set half_text ""
foreach side {max min} {
  append half_text [captured report_checks -path_delay $side -to $half_ends \
    -group_path_count 5 -endpoint_path_count 1 -fields {slew cap input_pins} -digits 1]
  set worst ""
  foreach end [find_timing_paths -path_delay $side -to $half_ends -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  if {$worst eq ""} {
    stop "no [expr {$side eq {max} ? {setup} : {hold}}] path reaches the lanes' half-clock port registers"
  }
  set half_worst($side) $worst
}
write_text $out/half_port_paths.rpt $half_text
puts [format "flat_timing: %d half-clock port registers in the lanes, setup %.1f ps, hold %.1f ps" \
  [llength $half_ends] $half_worst(max) $half_worst(min)]

# Record the clock arrivals at the registers
# Arrivals are taken at the rising edge of rising-edge flops, late and early,
# in ps from the clock's edge at its source port.
set arrivals [open $out/clock_arrivals.tsv w]
puts $arrivals "clock\tlevel\tcell\tpin\tlate_ps\tearly_ps"
set clock_of {}
foreach clock $family {
  set count 0
  foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_lane_\d+)/} $name -> lane] ? $lane : "top"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set cell [get_property [$pin instance] ref_name]
    puts $arrivals "$clock\t$level\t$cell\t$name\t$late\t$early"
    dict set clock_of $name $clock
    incr count
  }
  puts "flat_timing: $count rising-edge registers on $clock"
  if {$count == 0} {
    fail "no register is clocked by $clock"
  }
}
close $arrivals

# Record the register pairs that cross between the core clocks
# The worst path to each endpoint gives the endpoints, and the fan-in of each
# endpoint gives every launching register, including SRAM read clocks.
set crossings [open $out/crossings.tsv w]
puts $crossings "launch_clock\tcapture_clock\tlaunch_pin\tcapture_pin\tlaunch_late_ps\tcapture_late_ps"
set start_time [clock seconds]
foreach launch $family {
  foreach capture $family {
    if {$launch eq $capture} {
      continue
    }
    # Take the pins out of the path ends first: a later search frees them.
    set endpoints {}
    foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend endpoints [list [get_property $end endpoint] [get_property $end endpoint_clock_pin]]
    }
    set pairs 0
    set port_ends 0
    foreach endpoint $endpoints {
      lassign $endpoint data_pin capture_pin
      if {$capture_pin eq "NULL"} {
        incr port_ends
        continue
      }
      set capture_name [get_full_name $capture_pin]
      set capture_late [get_property $capture_pin arrival_max_rise]
      foreach start [get_fanin -to $data_pin -flat -startpoints_only] {
        set start_name [get_full_name $start]
        if {![dict exists $clock_of $start_name]} {
          set names [lmap clock [get_property $start clocks] {get_name $clock}]
          dict set clock_of $start_name [expr {[llength $names] == 1 ? [lindex $names 0] : "other"}]
        }
        if {[dict get $clock_of $start_name] ne $launch} {
          continue
        }
        set launch_late [get_property $start arrival_max_rise]
        puts $crossings "$launch\t$capture\t$start_name\t$capture_name\t$launch_late\t$capture_late"
        incr pairs
      }
    }
    puts "flat_timing: $launch to $capture, [llength $endpoints] endpoints ($port_ends of them ports), $pairs register pairs"
  }
}
close $crossings
puts "flat_timing: crossings traced in [expr {[clock seconds] - $start_time}] s"

# Exchange pairs in func mode: the worst setup and hold from the registers
# behind each lane's br_out pins to each lane or top register that those pins
# reach, searched from the registers to the reached endpoints (a search with
# -through the lane pins does not end, see above)
if {$mode eq "func"} {
  set pairs_text "from_lane\tto\tsetup_ps\thold_ps\tsetup_startpoint\tsetup_endpoint\thold_startpoint\thold_endpoint\n"
  set pair_count 0
  foreach lane $lanes {
    set outs [get_pins -quiet $lane/br_out*]
    if {[llength $outs] == 0} {
      stop "$lane has no br_out pin"
    }
    set starts [get_fanin -to $outs -flat -startpoints_only]
    set ends [get_fanout -from $outs -flat -endpoints_only]
    if {[llength $starts] == 0 || [llength $ends] == 0} {
      stop "the br_out pins of $lane have no register behind them or reach no endpoint"
    }
    array unset exchange_worst
    foreach side {max min} {
      foreach path [find_timing_paths -path_delay $side -from $starts -to $ends -group_path_count 100000 \
          -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set to [expr {[regexp {^(u_lane_[0-9]+)/} $end -> name] ? $name : "top"}]
        set slack [get_property $path slack]
        if {![info exists exchange_worst($side,$to)] || $slack < [lindex $exchange_worst($side,$to) 0]} {
          set exchange_worst($side,$to) [list $slack [get_full_name [get_property $path startpoint]] $end]
        }
      }
    }
    foreach key [lsort [array names exchange_worst max,*]] {
      set to [lindex [split $key ,] 1]
      if {![info exists exchange_worst(min,$to)]} {
        stop "no hold path from $lane to $to"
      }
      lassign $exchange_worst(max,$to) setup setup_start setup_end
      lassign $exchange_worst(min,$to) hold hold_start hold_end
      append pairs_text [format "%s\t%s\t%.1f\t%.1f\t%s\t%s\t%s\t%s\n" $lane $to $setup $hold \
        $setup_start $setup_end $hold_start $hold_end]
      incr pair_count
    }
  }
  if {$pair_count == 0} {
    stop "no exchange pair was timed"
  }
  write_text $out/exchange_pairs.tsv $pairs_text
  puts "flat_timing: $pair_count exchange pairs in $out/exchange_pairs.tsv"
}

# Half-to-core paths in func mode: the worst setup and hold inside each lane
# from its clk_half registers to its clk_core registers, which the lane alone
# times on its own trees only
if {$mode eq "func"} {
  array unset lane_worst
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -from [get_clocks clk_half] -to [get_clocks clk_core] \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if {![regexp {^(u_lane_[0-9]+)/} $end -> lane] || ![string match $lane/* $start]} {
        continue
      }
      set slack [get_property $path slack]
      if {![info exists lane_worst($side,$lane)] || $slack < [lindex $lane_worst($side,$lane) 0]} {
        set lane_worst($side,$lane) [list $slack $start $end]
      }
    }
  }
  set lane_text "lane\tsetup_ps\thold_ps\tsetup_startpoint\tsetup_endpoint\thold_startpoint\thold_endpoint\n"
  foreach lane $lanes {
    foreach side {max min} {
      if {![info exists lane_worst($side,$lane)]} {
        stop "no [expr {$side eq {max} ? {setup} : {hold}}] path from clk_half to clk_core inside $lane"
      }
    }
    lassign $lane_worst(max,$lane) setup setup_start setup_end
    lassign $lane_worst(min,$lane) hold hold_start hold_end
    append lane_text [format "%s\t%.1f\t%.1f\t%s\t%s\t%s\t%s\n" $lane $setup $hold \
      $setup_start $setup_end $hold_start $hold_end]
    puts [format "flat_timing: %s half to core, setup %.1f ps, hold %.1f ps" $lane $setup $hold]
  }
  write_text $out/half_core_lanes.tsv $lane_text
}

# Write the summary
set summary [open $out/summary.tsv w]
puts $summary "mode\tcorner\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps\tboundary_setup_ps\tboundary_hold_ps\thalf_port_setup_ps\thalf_port_hold_ps\tleaf_instances\tunannotated_loaded"
set figures [lmap value [list $setup_wns $setup_tns $hold_wns $hold_tns $boundary_setup $boundary_hold $half_worst(max) $half_worst(min)] {format %.1f $value}]
puts $summary [join [list $mode $corner {*}$figures $leaf_count [llength $loaded]] \t]
close $summary
puts [format "flat %-5s %s: setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps, across lane boundaries setup %.1f hold %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $boundary_setup $boundary_hold]

# Judge the slack
if {$setup_wns < 0.0} {
  fail [format "setup slack is negative (WNS %.1f ps, TNS %.1f ps)" $setup_wns $setup_tns]
}
if {$hold_wns < 0.0} {
  fail [format "hold slack is negative (WNS %.1f ps, TNS %.1f ps)" $hold_wns $hold_tns]
}
if {[llength $failures] > 0} {
  puts "flat_timing: FAIL ([llength $failures] failures)"
  exit 1
}
puts "flat_timing: PASS"
exit 0
