# Hold repair at the input port registers, one measured buffer at a time
#
# The half input ports leave the lane's registers a window of about 17 ps at
# SS between setup and hold (the 133 ps share, less 40 ps of uncertainty, the
# setup and hold times and the derate on two trees). The resizer's hold repair
# refused to put a buffer into such a path, although one fitted: its estimate
# of a buffer's delay left no setup. This step tries the cells of
# PORT_HOLD_CELLS in turn, fastest first, in front of each port register input
# that misses hold at a corner of the session, and keeps the first with which
# hold and setup both meet, measured on the placement parasitics. Where none
# does, it keeps none and says so.
#
# A register is taken while its hold slack is under PORT_HOLD_MARGIN, and a
# cell kept only if hold reaches that margin and setup keeps
# PORT_HOLD_SETUP_MARGIN: on lane-route-3, where the step asked for 0 ps of
# each, 25 of its registers missed hold by up to 3.6 ps after routing. Slack
# is read on the resizer's own update of the nets that it changes, which drifts
# by a few ps from a new estimate of the whole design.
#
# With several corners in the session, a divided clock gets the slow corner's
# latency up to its divider at the fast corner too, and the session misjudged
# hold at the fast corner on the top's dac_skew_err registers by about 25 ps
# (top-route-2: -8.6 ps at sign-off's FF, over 15 ps here). For each corner of
# PORT_HOLD_ALONE_CORNERS, the step therefore writes the database, reads the
# hold slack of every port register input in a session that loads that corner
# alone (corner_slack.tcl), and adds the difference to the session's own slack
# at that corner. The difference lies in the clock paths, which this step
# leaves alone, so it holds while buffers go in; their own delay is measured
# in the session. An entry CORNER:MODE reads that corner in the other mode
# (shift), whose port budgets count from another clock's mean: the top's
# skew-error registers missed shift-mode hold by 97 ps at SS (top-route-3),
# which this session, in func mode, does not time.
#
# Environment: PORT_HOLD_CELLS (buffer cells, fastest first), PORT_HOLD_MARGIN
# and PORT_HOLD_SETUP_MARGIN (ps), PORT_ALIGN_SKIP (input port patterns left out: clocks, scan and test
# ports); optional PORT_HOLD_DEPTH (buffers in a row, default 1) and
# PORT_HOLD_ALONE_CORNERS (corners of CORNERS, or CORNER:MODE, judged in a
# session of their own).

foreach name {PORT_HOLD_CELLS PORT_HOLD_MARGIN PORT_HOLD_SETUP_MARGIN PORT_ALIGN_SKIP} {
  if {![info exists ::env($name)]} {
    error "port_hold: $name is not set"
  }
}
foreach cell $::env(PORT_HOLD_CELLS) {
  if {[llength [get_lib_cells -quiet */$cell]] == 0} {
    error "port_hold: no cell $cell"
  }
}

namespace eval ::port_hold {
  variable count 0
}

# Data pins of the registers that capture functional inputs
proc ::port_hold::input_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    set skip 0
    foreach pattern $::env(PORT_ALIGN_SKIP) {
      if {[string match $pattern [get_full_name $port]]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend inputs $port
    }
  }
  if {[llength $inputs] == 0} {
    error "port_hold: no functional input port"
  }
  return [get_fanout -from $inputs -endpoints_only -flat]
}

# Hold slack at one corner of the session, in ps
proc ::port_hold::corner_hold {pin corner} {
  set paths [find_timing_paths -path_delay min -to $pin -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

# Hold and setup slack; hold with each alone-judged corner's difference added
proc ::port_hold::slacks {pin} {
  variable offsets
  set hold [get_property $pin slack_min]
  set name [get_full_name $pin]
  foreach entry $::port_hold::alone_corners {
    if {[dict exists $offsets $entry $name]} {
      set corner [lindex [split $entry :] 0]
      set hold [expr {min($hold, [::port_hold::corner_hold $pin $corner] + [dict get $offsets $entry $name])}]
    }
  }
  return [list $hold [get_property $pin slack_max]]
}

# The difference at each alone-judged corner between a session of its own and
# this one, for each port register input
proc ::port_hold::measure_offsets {pins} {
  variable offsets
  set offsets {}
  if {[llength $::port_hold::alone_corners] == 0} {
    return
  }
  if {![info exists ::env(OPENROAD_EXE)]} {
    error "port_hold: OPENROAD_EXE is not set"
  }
  set dir $::env(OBJECTS_DIR)
  set odb $dir/port_hold.odb
  set list_file $dir/port_hold_pins.txt
  write_db $odb
  set file [open $list_file w]
  foreach pin $pins {
    puts $file [get_full_name $pin]
  }
  close $file
  foreach entry $::port_hold::alone_corners {
    lassign [split $entry :] corner mode
    if {$mode eq ""} {
      set mode $::env(SIGNOFF_MODE)
    }
    set libs_name [string toupper $corner]_LIB_FILES
    if {![info exists ::env($libs_name)]} {
      error "port_hold: $libs_name is not set for the corner $corner"
    }
    set out $dir/port_hold_${corner}_$mode.txt
    file delete $out
    set log $::env(LOG_DIR)/4_1_port_hold_${corner}_$mode.log
    if {[catch {exec env SIGNOFF_MODE=$mode CORNER_SLACK_CORNER=$corner CORNER_LIB_FILES=$::env($libs_name) \
          CORNER_SLACK_ODB=$odb CORNER_SLACK_SDC=$::env(PROJECT_SDC) CORNER_SLACK_PINS=$list_file \
          CORNER_SLACK_OUT=$out $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 1 \
          $::env(FLOW_SCRIPTS)/corner_slack.tcl >& $log} message]} {
      error "port_hold: the $corner session failed (see $log): $message"
    }
    set file [open $out]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[llength $lines] != [llength $pins]} {
      error "port_hold: the $corner session gave [llength $lines] slacks for [llength $pins] pins"
    }
    set largest 0.0
    foreach line $lines {
      lassign $line name alone
      if {$alone eq "none"} {
        continue
      }
      set own [::port_hold::corner_hold [get_pins $name] $corner]
      if {$own > 1e20} {
        continue
      }
      set offset [expr {$alone - $own}]
      dict set offsets $entry $name $offset
      if {abs($offset) > abs($largest)} {
        set largest $offset
        set largest_pin $name
      }
    }
    puts [format "Port hold: %s in %s mode alone differs from this session by up to %+.1f ps (%s)" $corner $mode $largest \
      [expr {[info exists largest_pin] ? $largest_pin : "none"}]]
  }
}

set block [ord::get_db_block]
set margin $::env(PORT_HOLD_MARGIN)
set setup_margin $::env(PORT_HOLD_SETUP_MARGIN)
set depth_limit [expr {[info exists ::env(PORT_HOLD_DEPTH)] ? $::env(PORT_HOLD_DEPTH) : 1}]
set ::port_hold::alone_corners [expr {[info exists ::env(PORT_HOLD_ALONE_CORNERS)] ? $::env(PORT_HOLD_ALONE_CORNERS) : {}}]
foreach entry $::port_hold::alone_corners {
  lassign [split $entry :] corner mode
  if {$corner ni $::env(CORNERS)} {
    error "port_hold: PORT_HOLD_ALONE_CORNERS names $corner, which is not in CORNERS ($::env(CORNERS))"
  }
  if {$mode ni {"" func shift}} {
    error "port_hold: PORT_HOLD_ALONE_CORNERS names the mode $mode, not func or shift"
  }
}
estimate_parasitics -placement
::port_hold::measure_offsets [::port_hold::input_pins]
set fixed 0
set left {}
# Put a buffer of the given cell in front of a data pin; return its name
proc ::port_hold::insert {pin cell} {
  set block [ord::get_db_block]
  set buffer "port_hold_$::port_hold::count"
  incr ::port_hold::count
  set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
  set dbu [$block getDbUnitsPerMicron]
  # insert_buffer appends a number to the name and returns the instance
  set made [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -buffer_name $buffer -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]]
  set buffer [get_full_name $made]
  if {[$block findInst $buffer] eq "NULL"} {
    error "port_hold: insert_buffer made no instance $buffer"
  }
  # The resizer updates the parasitics of the nets that it changes, so the
  # slack is read without a new estimate of the whole design (17 s each)
  return $buffer
}

# Take a buffer out again, by name. The resizer's remove_buffers strips every
# buffer, the clock tree too, when its argument matches nothing, so the name is
# checked first, and the pin must be back on the buffer's driver after.
proc ::port_hold::remove {buffer pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $buffer]
  if {$inst eq "NULL"} {
    error "port_hold: no instance $buffer to take out"
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  remove_buffers [list $buffer]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[$block findInst $buffer] ne "NULL" || $net eq "NULL" || [$net getFirstOutput] ne $driver} {
    error "port_hold: $buffer was not taken out cleanly"
  }
}

foreach pin [::port_hold::input_pins] {
  lassign [::port_hold::slacks $pin] first_hold first_setup
  set name [get_full_name $pin]
  # Up to PORT_HOLD_DEPTH buffers in a row, each chosen as below
  for {set depth 1} {$depth <= $depth_limit} {incr depth} {
    lassign [::port_hold::slacks $pin] hold setup
    if {$hold >= $margin} {
      break
    }
    # The cell that reaches the margin, or else the one that gains most hold
    # with setup kept positive
    set kept ""
    set best ""
    set best_hold $hold
    foreach cell $::env(PORT_HOLD_CELLS) {
      set buffer [::port_hold::insert $pin $cell]
      lassign [::port_hold::slacks $pin] new_hold new_setup
      if {$new_hold >= $margin && $new_setup >= $setup_margin} {
        set kept $cell
        break
      }
      if {$new_setup >= $setup_margin && $new_hold > $best_hold} {
        set best $cell
        set best_hold $new_hold
      }
      ::port_hold::remove $buffer $pin
    }
    if {$kept eq "" && $best ne ""} {
      ::port_hold::insert $pin $best
      lassign [::port_hold::slacks $pin] new_hold new_setup
      set kept $best
    }
    if {$kept eq ""} {
      puts [format "Port hold: %s hold %.1f setup %.1f ps, no cell of PORT_HOLD_CELLS gains hold with setup kept" $name $hold $setup]
      break
    }
    incr fixed
    puts [format "Port hold: %s hold %.1f setup %.1f ps, now %.1f and %.1f behind %s (%d of at most %d)" \
      $name $hold $setup $new_hold $new_setup $kept $depth $depth_limit]
  }
  lassign [::port_hold::slacks $pin] hold setup
  if {$first_hold < $margin && $hold < $margin} {
    lappend left $name
  }
}
puts "Port hold: $fixed buffers put in, [llength $left] registers left under the margin"

# The port registers' worst slack on a new estimate of the whole design
estimate_parasitics -placement
set worst_hold ""
set worst_setup ""
foreach pin [::port_hold::input_pins] {
  lassign [::port_hold::slacks $pin] hold setup
  set worst_hold [expr {$worst_hold eq "" ? $hold : min($worst_hold, $hold)}]
  set worst_setup [expr {$worst_setup eq "" ? $setup : min($worst_setup, $setup)}]
}
puts [format "Port hold: input port registers now at worst %.1f ps hold and %.1f ps setup" $worst_hold $worst_setup]
