# Delay the top's register branches to the lanes' flops
#
# top_clock_tree.tcl leaves each register branch of clk_core, clk_half and
# clk_quarter one level below the lane pins' own buffers, and the tree builder
# adds its few levels below that. The lanes' flops sit a lane's own insertion
# delay below their pins. Each branch is therefore delayed, by buffers between
# its head and its tree, until its registers' mean arrival lies within
# TOP_TREE_TOLERANCE of the lanes' mean flop arrival at TOP_TREE_CORNER: the
# mean arrival at the lane pins plus TOP_TREE_LANE_LATENCY. TOP_TREE_TARGETS
# names the lane clock that each top clock is balanced to; clk_quarter, which
# has no lane pin, meets the core flops. A last step takes delay buffers out
# again where that brings a group's offsets at TOP_TREE_REPORT_CORNERS
# nearer to zero.
#
# Environment: TOP_TREE_CORNER, TOP_TREE_REPORT_CORNERS, TOP_TREE_LANE_LATENCY (for each
# corner, lane clock and ps in pairs, from the lane's own run), TOP_TREE_TARGETS (top clock and lane clock,
# in pairs), TOP_TREE_DELAY_BUFFER, TOP_TREE_TOLERANCE (ps), TOP_TREE_ROUNDS.

foreach name {TOP_TREE_CORNER TOP_TREE_REPORT_CORNERS TOP_TREE_LANE_LATENCY TOP_TREE_TARGETS TOP_TREE_DELAY_BUFFER TOP_TREE_TOLERANCE TOP_TREE_ROUNDS} {
  if {![info exists ::env($name)]} {
    error "top_clock_balance: $name is not set"
  }
}
if {![info exists ::top_tree_groups] || [dict size $::top_tree_groups] == 0} {
  error "top_clock_balance: top_clock_tree.tcl left no register branch"
}
set corner $::env(TOP_TREE_CORNER)
set tolerance $::env(TOP_TREE_TOLERANCE)
set delay_cell $::env(TOP_TREE_DELAY_BUFFER)
if {[llength [get_lib_cells -quiet */$delay_cell]] == 0} {
  error "top_clock_balance: no cell $delay_cell"
}
set block [ord::get_db_block]
set ::top_tree_delays 0
set ::top_tree_delay_names {}

# Time the built tree
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# Nets of a branch: its head net and every net below it through buffers
proc balance_nets {net_name} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [$block findNet $net_name]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The mean arrival of a lane clock at the lanes' pins, in ps
proc balance_lane_pins {clock corner} {
  set times {}
  foreach pin [get_pins -quiet u_lane_*/$clock] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock $corner]} {
      error "top_clock_balance: no $clock arrival at [get_full_name $pin] at $corner"
    }
    lappend times [expr {[dict get $arrivals $clock $corner] * 1e12}]
  }
  if {[llength $times] != 8} {
    error "top_clock_balance: [llength $times] lane pins of $clock, not 8"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# {group {mean offset count}} against each group's target
proc balance_offsets {corner} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set result {}
  dict for {group entry} $::top_tree_groups {
    lassign $entry clock net_name
    set lane_clock [dict get $::env(TOP_TREE_TARGETS) $clock]
    if {![dict exists $::env(TOP_TREE_LANE_LATENCY) $corner $lane_clock]} {
      error "top_clock_balance: TOP_TREE_LANE_LATENCY has no $lane_clock latency at $corner"
    }
    set target [expr {[balance_lane_pins $lane_clock $corner] + [dict get $::env(TOP_TREE_LANE_LATENCY) $corner $lane_clock]}]
    set nets [balance_nets $net_name]
    set times {}
    if {![dict exists $latencies $clock]} {
      error "top_clock_balance: $clock reaches no register"
    }
    dict for {pin corners} [dict get $latencies $clock] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 1 && [dict exists $nets [get_full_name $net]]} {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    if {[llength $times] == 0} {
      error "top_clock_balance: no register of $clock below $net_name"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set result $group [list $mean [expr {$mean - $target}] [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target]
  }
  return $result
}

proc balance_report {title offsets} {
  dict for {group entry} $offsets {
    lassign $entry mean offset count least most target
    puts [format "Top clock balance %s: %-22s %4d registers, %.1f to %.1f ps, mean %.1f, target %.1f, offset %.1f" \
      $title $group $count $least $most $mean $target $offset]
  }
}

estimate_parasitics -placement
set offsets [balance_offsets $corner]
balance_report before $offsets
set step 0.0
for {set round 1} {$round <= $::env(TOP_TREE_ROUNDS)} {incr round} {
  set moved 0
  dict for {group entry} $offsets {
    lassign $entry mean offset
    if {$offset >= -$tolerance} {
      continue
    }
    # Buffers in one round: by the step seen so far, never past the target
    set count 1
    if {$step > 0} {
      set count [expr {max(1, int(round(-$offset / $step)))}]
    }
    set net_name [lindex [dict get $::top_tree_groups $group] 1]
    for {set index 0} {$index < $count} {incr index} {
      set head [[[ord::get_db_block] findNet $net_name] getFirstOutput]
      lassign [[$head getInst] getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      set name "${group}_delay_$::top_tree_delays"
      incr ::top_tree_delays
      insert_buffer -buffer_cell $delay_cell -net [get_nets $net_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
        -buffer_name $name -net_name ${name}_clk
      dict incr ::top_tree_delay_names $group
    }
    incr moved $count
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
  set before $offsets
  set offsets [balance_offsets $corner]
  balance_report "round $round" $offsets
  # The step: the mean shift per buffer over the groups that moved this round
  set shifts {}
  dict for {group entry} $offsets {
    set shift [expr {[lindex $entry 1] - [lindex [dict get $before $group] 1]}]
    if {$shift > 1.0} {
      lappend shifts $shift
    }
  }
  if {[llength $shifts] > 0 && $step == 0.0} {
    set step [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]
    puts [format "Top clock balance: %.1f ps a %s" $step $delay_cell]
  }
}
# Trim for both corners
# Balanced at SS alone, the quarter branch, whose clock starts at a divider
# flop, came 38.8 ps after the lanes' core flops at FF, where the delay
# buffers and the flop scale otherwise than the lanes' trunk (estimate at the
# tree stage). A group whose later offset at the report corners is positive
# loses its last delay buffer, one at a time, while that lowers the larger
# of its offsets' magnitudes at those corners.
proc balance_worst {group offsets_by_corner} {
  set worst 0.0
  dict for {corner offsets} $offsets_by_corner {
    set worst [expr {max($worst, abs([lindex [dict get $offsets $group] 1]))}]
  }
  return $worst
}
proc balance_all_corners {} {
  set result {}
  foreach corner $::env(TOP_TREE_REPORT_CORNERS) {
    dict set result $corner [balance_offsets $corner]
  }
  return $result
}
set by_corner [balance_all_corners]
set trimmed 0
set settled {}
for {set round 1} {$round <= $::env(TOP_TREE_ROUNDS)} {incr round} {
  set removed {}
  dict for {group entry} $::top_tree_groups {
    if {![dict exists $::top_tree_delay_names $group] || [dict get $::top_tree_delay_names $group] == 0 || $group in $settled} {
      continue
    }
    set latest -1e9
    dict for {report_corner offsets} $by_corner {
      set latest [expr {max($latest, [lindex [dict get $offsets $group] 1])}]
    }
    if {$latest <= 0} {
      continue
    }
    # Take out the delay buffer that drives the branch's head net, the last
    # one put in (insert_buffer puts each new buffer between the net and its
    # driver, and makes its name unique): the buffer before it then drives
    # the head net
    set head_net [$block findNet [lindex [dict get $::top_tree_groups $group] 1]]
    set driver [$head_net getFirstOutput]
    if {$driver eq "NULL" || ![string match ${group}_delay_* [[$driver getInst] getName]]} {
      error "top_clock_balance: the head net of $group has no delay buffer for a driver"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set upper [[$inst findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL"} {
      error "top_clock_balance: the input of $name has no driver"
    }
    odb::dbInst_destroy $inst
    $upper_driver disconnect
    $upper_driver connect $head_net
    odb::dbNet_destroy $upper
    lappend removed $group $name [balance_worst $group $by_corner]
  }
  if {[llength $removed] == 0} {
    break
  }
  estimate_parasitics -placement
  set after [balance_all_corners]
  # Put back each buffer whose removal made its group worse, and stop there
  set kept 0
  foreach {group name before} $removed {
    set now [balance_worst $group $after]
    if {$now < $before} {
      dict incr ::top_tree_delay_names $group -1
      incr trimmed
      incr kept
      puts [format "Top clock balance trim: %s without %s, worst offset %.1f ps, was %.1f" $group $name $now $before]
    } else {
      set head [lindex [dict get $::top_tree_groups $group] 1]
      set head_net [$block findNet $head]
      lassign [[[$head_net getFirstOutput] getInst] getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $delay_cell -net [get_nets $head] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
        -buffer_name $name -net_name ${name}_clk
      lappend settled $group
      puts [format "Top clock balance trim: %s keeps %s, worst offset %.1f ps without it, %.1f with" $group $name $now $before]
    }
  }
  estimate_parasitics -placement
  set by_corner [balance_all_corners]
  if {$kept == 0} {
    break
  }
}
puts "Top clock balance trim: $trimmed delay buffers taken out"
set ::top_tree_delays [expr {$::top_tree_delays - $trimmed}]

foreach other_corner $::env(TOP_TREE_REPORT_CORNERS) {
  balance_report "final at $other_corner" [balance_offsets $other_corner]
}
puts "Top clock balance: $::top_tree_delays delay buffers"
