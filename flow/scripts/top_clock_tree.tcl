# Top clock trunks for clk_core, clk_half and clk_quarter
#
# The plan's clock structure: the three clocks leave the clock unit at the
# clk_core pin in the south strip, in the channel between lanes 3 and 4. Each
# of clk_core and clk_half reaches the eight lanes' clock pins through a
# balanced binary tree in the south strip, with equal wire and one buffer at
# each level on every path: root, two halves of the row, four lane pairs, and
# one buffer at each lane's pin. A branch for the top's own registers hangs
# beside each lane's pin buffer, for the registers south of the lanes' middle
# in that lane's column, and one branch runs north through the centre channel
# for the registers of the top strip, where it ends in one buffer for each
# group of registers no wider than TOP_TREE_NORTH_SPAN. clk_quarter has no lane pin and only the
# north branch. The tree builder then builds the register branches alone
# (CTS_ARGS -clk_nets), together with the clk_pcs and clk_ctrl trees, and
# top_clock_balance.tcl delays each register branch to the lanes' flops.
#
# Environment: TOP_TREE_CLOCKS (clock name and clock mux instance, in triples
# with the lane pin or "-"), TOP_TREE_ROOT_Y (um above the core's south edge
# of each clock's trunk), TOP_TREE_BUFFERS (cells for the root and halves, and
# for the lower levels), TOP_TREE_FREE_CLOCKS (ports whose trees the builder
# makes whole), TOP_TREE_CTS_ARGS (the builder's other arguments),
# TOP_TREE_NORTH_SPAN (um, the widest group of north registers on one branch).

foreach name {TOP_TREE_CLOCKS TOP_TREE_ROOT_Y TOP_TREE_BUFFERS TOP_TREE_FREE_CLOCKS TOP_TREE_CTS_ARGS TOP_TREE_NORTH_SPAN} {
  if {![info exists ::env($name)]} {
    error "top_clock_tree: $name is not set"
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc tree_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc tree_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc tree_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "top_clock_tree: no cell $name"
  }
  return $master
}

# Place a new buffer with its input on one net and its output on a new net
proc tree_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[tree_dbu $x] - [$master getWidth] / 2}] [tree_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Clock pins that a net drives: registers, latches, SRAMs and lane pins
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set master_name [$master getName]
    if {[regexp {^(SDFH|DFF|DLL)} $master_name] || [$master isBlock]} {
      lappend sinks $iterm
    } else {
      error "top_clock_tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($master_name) on clock net [$net getName] is no register, latch or macro"
    }
  }
  return $sinks
}

# Cut registers sorted by x ({iterm x} pairs) at the widest gap between
# neighbours until no group spans more than span um
proc tree_north_groups {sorted span} {
  set first [lindex $sorted 0 1]
  set last [lindex $sorted end 1]
  if {[llength $sorted] < 2 || $last - $first <= $span} {
    return [list $sorted]
  }
  set cut 1
  set widest -1.0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index 1] - [lindex $sorted [expr {$index - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [tree_north_groups [lrange $sorted 0 [expr {$cut - 1}]] $span] \
    [tree_north_groups [lrange $sorted $cut end] $span]]
}

lassign $::env(TOP_TREE_BUFFERS) upper_name lower_name
set upper [tree_master $upper_name]
set lower [tree_master $lower_name]
set core_south [tree_microns [$core yMin]]

# Lanes west to east and the middle of their row
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fpi_lane"} {
    lappend lanes [list [tree_microns [[$inst getBBox] xMin]] $inst]
  }
}
set lanes [lmap entry [lsort -real -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != 8} {
  error "top_clock_tree: [llength $lanes] lanes, the plan has 8"
}
set lane_box [[lindex $lanes 0] getBBox]
set lane_middle [tree_microns [expr {([$lane_box yMin] + [$lane_box yMax]) / 2}]]
set lane_south [tree_microns [$lane_box yMin]]
set lane_north [tree_microns [$lane_box yMax]]

# The clock unit stands at the clk_core pin, in its fence (top_clock_unit.tcl)
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [tree_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set mux_box [[$block findInst u_clock_reset.u_core_mux.u_mux] getBBox]
if {abs([tree_microns [$mux_box xMin]] - $pin_x) > 20.0 || [tree_microns [$mux_box yMin]] > $lane_south} {
  error "top_clock_tree: the clock unit is not at the clk_core pin"
}

# The divider flops take clk_core through one buffer of their own at the pin,
# inside the clock unit's fence, so that the pin drives no register directly
if {[info exists ::env(TOP_DIVIDER_FLOPS)]} {
  set port_net [[$block findBTerm clk_core] getNet]
  set divider_pins {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach pattern $::env(TOP_DIVIDER_FLOPS) {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        lappend divider_pins $iterm
        break
      }
    }
  }
  if {[llength $divider_pins] != [llength $::env(TOP_DIVIDER_FLOPS)]} {
    error "top_clock_tree: [llength $divider_pins] divider flops on clk_core, TOP_DIVIDER_FLOPS names [llength $::env(TOP_DIVIDER_FLOPS)]"
  }
  set xs {}
  set ys {}
  foreach iterm $divider_pins {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [tree_microns $x]
    lappend ys [tree_microns $y]
    $iterm disconnect
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set divider_net [tree_buffer clk_core_divider [tree_master $::env(TOP_DIVIDER_BUFFER)] $port_net $x $y]
  foreach iterm $divider_pins {
    $iterm connect $divider_net
  }
  set group [$block findGroup clock_unit]
  if {$group eq "NULL"} {
    error "top_clock_tree: no clock_unit group"
  }
  $group addInst [$block findInst clk_core_divider]
  puts "Top clock tree: [llength $divider_pins] divider flops behind clk_core_divider ($::env(TOP_DIVIDER_BUFFER))"
}

# Build each clock's trunk
set ::top_tree_groups {}
set register_nets {}
foreach {clock mux_name lane_pin} $::env(TOP_TREE_CLOCKS) {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "top_clock_tree: no instance $mux_name for $clock"
  }
  set root_net [[$mux findITerm Y] getNet]
  if {![dict exists $::env(TOP_TREE_ROOT_Y) $clock]} {
    error "top_clock_tree: TOP_TREE_ROOT_Y has no height for $clock"
  }
  set trunk_y [expr {$core_south + [dict get $::env(TOP_TREE_ROOT_Y) $clock]}]

  # Sort the sinks: lane pins, south registers by column, north registers
  set lane_iterms {}
  set south {}
  set north {}
  foreach iterm [tree_sinks $root_net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "fpi_lane"} {
      lappend lane_iterms $iterm
      continue
    }
    lassign [$inst getLocation] x y
    if {[tree_microns $y] < $lane_middle && $lane_pin ne "-"} {
      set best 0
      set best_distance 1e12
      set index 0
      foreach lane $lanes {
        set box [$lane getBBox]
        set distance [expr {abs(($x) - ([$box xMin] + [$box xMax]) / 2)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      dict lappend south $best $iterm
    } else {
      lappend north $iterm
    }
  }
  if {$lane_pin ne "-" && [llength $lane_iterms] != 8} {
    error "top_clock_tree: $clock reaches [llength $lane_iterms] lane pins, not 8"
  }
  if {$lane_pin eq "-" && [llength $lane_iterms] != 0} {
    error "top_clock_tree: $clock reaches lane pins, but TOP_TREE_CLOCKS names none"
  }
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }

  # Root buffer beside the clock unit
  set root [tree_buffer ${clock}_trunk_root $upper $root_net $pin_x $trunk_y]

  if {$lane_pin ne "-"} {
    # Lane taps at their pins, paired level by level
    set taps {}
    set index 0
    foreach lane $lanes {
      set iterm [$lane findITerm $lane_pin]
      set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
      lassign [$lane getLocation] lane_x lane_y
      lappend taps [list [tree_microns [expr {$lane_x + ([$box xMin] + [$box xMax]) / 2}]] [list $index]]
      incr index
    }
    set level_nets [list $root]
    set level_taps [list [list $pin_x {0 1 2 3 4 5 6 7}]]
    # Halves and pairs
    foreach {level size cell} [list half 4 $upper pair 2 $lower] {
      set next_nets {}
      set next_taps {}
      foreach net $level_nets entry $level_taps {
        lassign $entry parent_x members
        foreach part [list [lrange $members 0 [expr {[llength $members] / 2 - 1}]] [lrange $members [expr {[llength $members] / 2}] end]] {
          set xs [lmap member $part {lindex [lindex $taps $member] 0}]
          set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
          lappend next_nets [tree_buffer ${clock}_trunk_${level}_[lindex $part 0] $cell $net $x $trunk_y]
          lappend next_taps [list $x $part]
        }
      }
      set level_nets $next_nets
      set level_taps $next_taps
    }
    # One buffer at each lane's pin, and the lane's south register branch beside it
    foreach net $level_nets entry $level_taps {
      lassign $entry parent_x members
      foreach member $members {
        set x [lindex [lindex $taps $member] 0]
        set pin_net [tree_buffer ${clock}_trunk_lane_$member $lower $net $x $trunk_y]
        [[lindex $lanes $member] findITerm $lane_pin] connect $pin_net
        if {[dict exists $south $member]} {
          set branch [tree_buffer ${clock}_south_$member $lower $net [expr {$x + 3.0}] $trunk_y]
          foreach iterm [dict get $south $member] {
            $iterm connect $branch
          }
          lappend register_nets [$branch getName]
          dict set ::top_tree_groups ${clock}_south_$member [list $clock [$branch getName]]
        }
      }
    }
  }

  # North branch: up the centre channel to the top strip, then one branch
  # buffer for each group of north registers. The top strip is 480 um wide,
  # and the builder's tree over all of a clock's north registers hung twelve
  # gearbox window registers, 70 to 135 um west of its level-4 buffers in the
  # channel, on one long-wire repeater: 203.8 ps of clock slew at TT
  # (top-route-4). The registers are therefore cut, at the widest gap
  # between neighbours in x, into groups no wider than TOP_TREE_NORTH_SPAN
  # um, and each group gets its buffer at its centre, fed from the channel,
  # and is a branch of its own for the builder and the balance step.
  if {[llength $north] > 0} {
    set net [tree_buffer ${clock}_north_0 $upper $root [expr {$pin_x + 1.5}] [expr {$trunk_y + 1.0}]]
    set net [tree_buffer ${clock}_north_1 $upper $net [expr {$pin_x + 1.5}] $lane_middle]
    set placed {}
    foreach iterm $north {
      set box [[$iterm getInst] getBBox]
      lappend placed [list $iterm [tree_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    }
    set groups [tree_north_groups [lsort -real -index 1 $placed] $::env(TOP_TREE_NORTH_SPAN)]
    if {[llength $groups] == 1} {
      set branch [tree_buffer ${clock}_north_2 $upper $net [expr {$pin_x + 1.5}] [expr {$lane_north + 2.0}]]
      foreach iterm $north {
        $iterm connect $branch
      }
      lappend register_nets [$branch getName]
      dict set ::top_tree_groups ${clock}_north [list $clock [$branch getName]]
    } else {
      set index 0
      foreach group $groups {
        set xs [lmap entry $group {lindex $entry 1}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set branch [tree_buffer ${clock}_north_2_$index $upper $net $x [expr {$lane_north + 2.0}]]
        foreach entry $group {
          [lindex $entry 0] connect $branch
        }
        lappend register_nets [$branch getName]
        dict set ::top_tree_groups ${clock}_north_$index [list $clock [$branch getName]]
        puts [format "Top clock tree: %s north group %d, %d registers from x %.1f to %.1f um" \
          $clock $index [llength $group] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
        incr index
      }
    }
  }
  puts [format "Top clock tree: %s, %d lane pins, %d south registers in %d branches, %d north registers" \
    $clock [llength $lane_iterms] [llength [concat {*}[dict values $south]]] [dict size $south] [llength $north]]
}

# The builder's nets: the register branches, and the free clocks whole
foreach port $::env(TOP_TREE_FREE_CLOCKS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "top_clock_tree: no net on port $port"
  }
  lappend register_nets [[$bterm getNet] getName]
}
set ::env(CTS_ARGS) [concat $::env(TOP_TREE_CTS_ARGS) [list -clk_nets $register_nets]]
puts "Top clock tree: the builder makes [llength $register_nets] nets: $register_nets"

# Connect the new buffers' supplies
global_connect
