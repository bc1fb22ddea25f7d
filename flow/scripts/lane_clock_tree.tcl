# Lane half-clock tree, built by script ahead of the tree builder
#
# The half clock feeds two bank clock gates of about 200 registers each and
# the half input port registers. The tree builder gave each gated bank an
# H-tree of three levels and then delayed the port registers' branch by two
# buffers to match, so that the half registers sat about 260 ps from the pin at
# SS. The input port budget counts from the mean arrival at the registers, and
# OCV takes about 16% of each of two such trees (the mean register's and the
# port register's) out of the lane's 133 ps share: at 260 ps little window was
# left between setup and hold. This script builds the same number of levels on
# every path, as short as the loads allow: the clock pin, one root buffer, the
# clock gates or one branch buffer for the ungated registers, and one leaf
# buffer for each group of at most LANE_TREE_LEAF_SINKS registers, grouped by
# halving the longer side of their box. The tree builder then builds clk_core
# alone (CTS_ARGS -clk_nets clk_core).
#
# The root stands at the clock pin, so that the pin drives one short wire, and
# each gate amid its leaves.
# The clock gates are given the cell LANE_TREE_GATE, strong enough to drive
# their leaves, as a buffer at their level would be.
#
# Environment: LANE_TREE_CLOCK (the clock port), LANE_TREE_BUFFER (cell for
# every level), LANE_TREE_GATE (clock gate cell), LANE_TREE_LEAF_SINKS
# (registers on one leaf at most), LANE_TREE_LEAF_SPAN (um, the longer side of
# a leaf's box at most).

foreach name {LANE_TREE_CLOCK LANE_TREE_BUFFER LANE_TREE_GATE LANE_TREE_LEAF_SINKS LANE_TREE_LEAF_SPAN} {
  if {![info exists ::env($name)]} {
    error "lane_clock_tree: $name is not set"
  }
}

namespace eval ::lane_tree {
  variable count 0
}

proc ::lane_tree::dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::lane_tree::microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Centre of an instance's box, in um
proc ::lane_tree::centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc ::lane_tree::mean_point {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set n [llength $iterms]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# A new buffer at (x, y) whose output drives the given clock pins
proc ::lane_tree::buffer {kind input iterms {location {}}} {
  variable count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(LANE_TREE_BUFFER)]
  if {$master eq "NULL"} {
    error "lane_clock_tree: no cell $::env(LANE_TREE_BUFFER)"
  }
  set name "lane_tree_${kind}_$count"
  incr count
  if {[llength $location] == 2} {
    lassign $location x y
  } else {
    lassign [mean_point $iterms] x y
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return [$inst findITerm A]
}

# Groups of at most limit clock pins within span um, by halving the longer
# side of their box
proc ::lane_tree::groups {iterms limit span} {
  set n [llength $iterms]
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[centre [$iterm getInst]]]
  }
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$n <= $limit && max($width, $height) <= $span} {
    return [list $iterms]
  }
  if {$n == 1} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  # Split so that both sides fill their leaves evenly
  set leaves [expr {max(2, ($n + $limit - 1) / $limit)}]
  set first [expr {max(1, round(double($n) * (($leaves + 1) / 2) / $leaves))}]
  set low [lmap p [lrange $sorted 0 [expr {$first - 1}]] {lindex $p 0}]
  set high [lmap p [lrange $sorted $first end] {lindex $p 0}]
  return [concat [groups $low $limit $span] [groups $high $limit $span]]
}

# Clock pins of registers and latches on a net
proc ::lane_tree::register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(SDFH|DFF|DLL)} $master_name]} {
      error "lane_clock_tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($master_name) on [$net getName] is no register or latch"
    }
    lappend pins $iterm
  }
  return $pins
}

# Leaf buffers for the registers of one net, each on the given input net
proc ::lane_tree::leaves {input pins} {
  set inputs {}
  foreach group [groups $pins $::env(LANE_TREE_LEAF_SINKS) $::env(LANE_TREE_LEAF_SPAN)] {
    lappend inputs [buffer leaf $input $group]
  }
  return $inputs
}

set block [ord::get_db_block]
set port [$block findBTerm $::env(LANE_TREE_CLOCK)]
if {$port eq "NULL"} {
  error "lane_clock_tree: no port $::env(LANE_TREE_CLOCK)"
}
set clock_net [$port getNet]

# Split the clock pin's loads into clock gates and registers
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      error "lane_clock_tree: [$inst getName] takes $::env(LANE_TREE_CLOCK) on [[$iterm getMTerm] getName]"
    }
    lappend gates $inst
  } elseif {[regexp {^(SDFH|DFF|DLL)} $master_name]} {
    lappend registers $iterm
  } else {
    error "lane_clock_tree: [$inst getName] ($master_name) on $::env(LANE_TREE_CLOCK) is no clock gate or register"
  }
}
if {[llength $gates] == 0 || [llength $registers] == 0} {
  error "lane_clock_tree: $::env(LANE_TREE_CLOCK) drives [llength $gates] clock gates and [llength $registers] registers; the script expects both"
}

# Leaves below each clock gate, driven by the stronger gate cell
set gate_master [[ord::get_db] findMaster $::env(LANE_TREE_GATE)]
if {$gate_master eq "NULL"} {
  error "lane_clock_tree: no cell $::env(LANE_TREE_GATE)"
}
set second_level {}
set leaf_count 0
foreach gate $gates {
  if {![$gate swapMaster $gate_master]} {
    error "lane_clock_tree: [$gate getName] cannot take the cell $::env(LANE_TREE_GATE)"
  }
  set gated [[$gate findITerm GCLK] getNet]
  set pins [::lane_tree::register_pins $gated]
  set inputs [::lane_tree::leaves $gated $pins]
  incr leaf_count [llength $inputs]
  # Stand the gate amid its leaves, so that its own net is short
  lassign [::lane_tree::mean_point $inputs] gate_x gate_y
  $gate setLocation [expr {[::lane_tree::dbu $gate_x] - [$gate_master getWidth] / 2}] [expr {[::lane_tree::dbu $gate_y] - [$gate_master getHeight] / 2}]
  lappend second_level [$gate findITerm CLK]
  puts "Lane tree: [$gate getName], [llength $pins] registers on [llength $inputs] leaves"
}

# Leaves of the ungated registers below one branch buffer, the gates' peer.
# The leaves are built on a scratch net, which the branch buffer then drives;
# its input lands on the scratch net, and the root takes it from there.
set scratch [odb::dbNet_create $block lane_tree_scratch]
$scratch setSigType CLOCK
set inputs [::lane_tree::leaves $scratch $registers]
incr leaf_count [llength $inputs]
lappend second_level [::lane_tree::buffer branch $scratch $inputs]
puts "Lane tree: [llength $registers] ungated registers on [llength $inputs] leaves below one branch buffer"

# One root buffer at the clock pin for the gates and the branch
set pin_box [$port getBBox]
set core [$block getCoreArea]
set margin [::lane_tree::dbu 1.0]
set root_x [::lane_tree::microns [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]]
set root_y [::lane_tree::microns [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]]
::lane_tree::buffer root $clock_net $second_level [list $root_x $root_y]
if {[llength [$scratch getITerms]] != 0} {
  error "lane_clock_tree: the scratch net still has pins"
}
odb::dbNet_destroy $scratch
puts "Lane tree: $::env(LANE_TREE_CLOCK) root, [llength $gates] gates and a branch, $leaf_count leaves of $::env(LANE_TREE_BUFFER)"
