# Top timing repair after the clock tree

# Leaf buffers that stand far from their registers move to them
# The tree builder left a few leaf buffers of the top strip up to 87 um from
# their registers (top-route-1), whose clock pins then saw 182 ps of slew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The tree builder's dummy loads (clkload*, an inverter whose output is left
# open) sit on some leaf nets for balance; they count as no load here
proc ::top_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
# Registers that the builder left far from their driver join the nearest leaf
# The builder's clustering left a PCS input register 160 um east of its leaf
# buffer, behind a long-wire repeater of its own, among registers of the
# same tree that hang on leaves 25 um away: 65.5 ps of clock-pin slew at TT,
# and 123 ps after the clk_pcs port registers' mean (top-route-5 before its
# ECO stage, top-route-4). Each tree below a free clock's port or a register
# branch's head is walked; every register farther than TOP_STRAY_DISTANCE um
# from the buffer that drives it moves to the nearest leaf of the same tree
# (a net that one of the builder's own buffers drives, with registers on it)
# whose buffer is less than half as far.
proc ::top_tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || $net in $found} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}
proc ::top_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set stray_limit [expr {$::env(TOP_STRAY_DISTANCE) * $dbu}]
set roots {}
foreach port $::env(TOP_TREE_FREE_CLOCKS) {
  lappend roots [[$block findBTerm $port] getNet]
}
dict for {group entry} $::top_tree_groups {
  lappend roots [$block findNet [lindex $entry 1]]
}
set strays 0
set emptied {}
foreach root $roots {
  set nets [::top_tree_nets $root]
  # Leaves: nets that a buffer of the builder drives, with registers on them
  set leaves {}
  set registers {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        lappend flops $iterm
      }
    }
    if {[llength $flops] == 0} {
      continue
    }
    lappend registers [list $net [::top_centre [$driver getInst]] $flops]
    if {[string match clkbuf_* [[$driver getInst] getName]]} {
      lappend leaves [list $net [::top_centre [$driver getInst]]]
    }
  }
  foreach entry $registers {
    lassign $entry net driver_xy flops
    lassign $driver_xy dx dy
    foreach iterm $flops {
      lassign [::top_centre [$iterm getInst]] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance <= $stray_limit} {
        continue
      }
      set best ""
      set best_distance $distance
      foreach leaf $leaves {
        lassign $leaf leaf_net leaf_xy
        lassign $leaf_xy lx ly
        set leaf_distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$leaf_net ne $net && $leaf_distance < $best_distance} {
          set best $leaf_net
          set best_distance $leaf_distance
        }
      }
      if {$best eq "" || $best_distance >= $distance / 2} {
        puts [format "Top stray: %s stays %.1f um from its driver, no leaf of its tree is half as far" \
          [[$iterm getInst] getName] [expr {double($distance) / $dbu}]]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      lappend emptied $net
      incr strays
      puts [format "Top stray: %s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
        [$net getName] [expr {double($distance) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
    }
  }
}
# A buffer left with no load goes, with its net
set removed 0
foreach net [lsort -unique $emptied] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads == 0 && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    puts "Top stray: [[$driver getInst] getName] drives nothing now and is removed"
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Top stray: $strays registers moved to a nearer leaf, $removed buffers removed"

set leaf_limit [expr {$::env(TOP_LEAF_DISTANCE) * $dbu}]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  # Only the tree builder's own buffers: a repeater that it put on a long net
  # (wire*) stands where the net needs it, and moved to its registers it left
  # them 87 ps late (top-route-2)
  if {![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(SDFH|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    } elseif {![::top_dummy_load [$iterm getInst]]} {
      set leaf 0
    }
  }
  if {!$leaf || [llength $sinks] < 2} {
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    set box [$sink getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set buffer [$driver getInst]
  set box [$buffer getBBox]
  set distance [expr {abs(($x) - ([$box xMin] + [$box xMax]) / 2) + abs(($y) - ([$box yMin] + [$box yMax]) / 2)}]
  if {$distance > $leaf_limit} {
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
    incr moved
    puts [format "Top leaf: %s moved %.1f um to its %d registers" [$buffer getName] [expr {double($distance) / $dbu}] [llength $sinks]]
  }
}
puts "Top leaf: $moved leaf buffers moved"

# Split leaves whose registers spread wide
# The tree builder's H-tree ends in sub-regions about 51 um wide on the top
# strip, and its long-wire repair then put repeaters on some leaf nets, so
# that one buffer drove registers up to 150 um apart: 17 clk_pcs pins and the
# gearbox window registers saw 60 to 70 ps of clock slew at TT, and the
# window registers came 87 ps late (top-route-2). Each leaf net whose
# registers span more than TOP_LEAF_SPAN um (half perimeter of their box) is
# cut into groups by halving the longer side of the box until each group
# spans less; the group nearest the driver keeps it, and each other group gets
# a copy of the driver beside it, fed from the driver's own input, so that
# every register stays at its depth in the tree.
proc ::top_leaf_groups {sinks span} {
  set x0 1e30; set y0 1e30; set x1 -1e30; set y1 -1e30
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  if {[llength $sinks] < 2 || ($x1 - $x0) + ($y1 - $y0) <= $span} {
    return [list $sinks]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::top_leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [::top_leaf_groups [lrange $sorted $half end] $span]]
}
set span_limit [expr {$::env(TOP_LEAF_SPAN) * $dbu}]
set split 0
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  # Only the tree builder's own buffers: copies of a long-wire repeater fed
  # from its input stretched that net to 160 um, and its registers saw 75 ps
  # of clock slew at TT (top-route-3)
  if {![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(SDFH|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    } elseif {![::top_dummy_load [$iterm getInst]]} {
      set leaf 0
    }
  }
  if {!$leaf} {
    continue
  }
  set groups [::top_leaf_groups $sinks $span_limit]
  if {[llength $groups] < 2} {
    continue
  }
  set buffer [$driver getInst]
  set input_net [[$buffer findITerm A] getNet]
  if {$input_net eq "NULL"} {
    continue
  }
  lassign [$buffer getLocation] bx by
  # The group nearest the driver keeps it
  set nearest 0
  set nearest_distance 1e30
  set centres {}
  foreach group $groups {
    set cx 0.0; set cy 0.0
    foreach sink $group {
      lassign [lindex $sink 1] x y
      set cx [expr {$cx + $x}]; set cy [expr {$cy + $y}]
    }
    set cx [expr {round($cx / [llength $group])}]
    set cy [expr {round($cy / [llength $group])}]
    lappend centres [list $cx $cy]
    set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
    if {$distance < $nearest_distance} {
      set nearest [expr {[llength $centres] - 1}]
      set nearest_distance $distance
    }
  }
  set master [$buffer getMaster]
  set index 0
  foreach group $groups centre $centres {
    if {$index != $nearest} {
      set name "[$buffer getName]_split_$index"
      set copy [odb::dbInst_create $block $master $name]
      lassign $centre cx cy
      $copy setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input_net
      set copy_net [odb::dbNet_create $block ${name}_clk]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    incr index
  }
  incr split
  puts [format "Top leaf: %s split, %d registers in %d groups" [$buffer getName] [llength $sinks] [llength $groups]]
}
puts "Top leaf: $split leaf nets split, $copies buffer copies"
if {$moved > 0 || $copies > 0} {
  global_connect
  detailed_placement
}

# Hang each SRAM clock pin beside the nearest leaf of its clock's register tree:
# its own buffer takes the leaf buffer's input, so that the pin sits at the
# level of the registers and not one buffer below them
set ::sram_clock_buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Walk the tree below the original net and keep the nearest leaf net
  set best ""
  set best_distance 0
  set nets [list [$block findNet $root_name]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    set flops 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set master [[$load_inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        incr flops
      } elseif {[regexp {^(BUF|CLKBUF|INV)} $master]} {
        lappend nets [[$load_inst findITerm Y] getNet]
      }
    }
    if {$flops == 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "top_post_cts: no register leaf below $root_name for $inst_name/$pin"
  }
  # Drive the pin from a buffer of its own beside the leaf's buffer, on the
  # leaf's parent net, which then stays short; the buffer drives the wire to
  # the pin. Standing at the pin, it left the parent net over 100 um long and
  # the read clocks 110 ps after the quarter flops (top-route-2).
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  if {$parent eq "NULL"} {
    error "top_post_cts: the leaf buffer [$leaf_buffer getName] has no input net"
  }
  set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  if {$master eq "NULL"} {
    error "top_post_cts: no cell $::env(SRAM_CLOCK_BUFFER)"
  }
  set name "sram_clock_[string map {. _} $inst_name]_$pin"
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $buffer setLocation [expr {min(max($leaf_x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($leaf_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set pin_net [odb::dbNet_create $block ${name}_clk]
  $pin_net setSigType CLOCK
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  puts [format "SRAM clock pin %s/%s beside %s on %s through %s, %.1f um from the leaf's driver" $inst_name $pin [$best getName] [$parent getName] \
    $name [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  lappend ::sram_clock_buffers [list $name $inst_name $pin]
}
global_connect

# Repeat the long SRAM clock wires
# The wire from a buffer beside the leaf to an SRAM's clock pin at the east
# end of the row runs up to 130 um, and its resistance in front of the pin's
# 25 fF, not the driver, set the pin's slew: 266 ps at SS on the read clock
# of u_sram_g3_c2, which came 68 ps after the quarter flops (top-route-4
# after its ECO stage). Repeaters at equal steps of at most 40 um left the
# pin behind the last step's wire, at up to 77 ps (estimate at the tree
# stage). Each SRAM clock net longer than SRAM_CLOCK_NEAR um (from its buffer
# up or down to the pin's height, then along to the pin) therefore gets a
# repeater of the same cell at the pin, and more at equal steps on the path
# so that no step is longer than SRAM_CLOCK_REPEAT um.
proc ::sram_repeat {name inst_name pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step_limit [expr {$::env(SRAM_CLOCK_REPEAT) * $dbu}]
  set buffer [$block findInst $name]
  set master [$buffer getMaster]
  set pin_box [[[$block findInst $inst_name] findITerm $pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$buffer getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set rise [expr {abs($pin_y - $y0)}]
  set run [expr {abs($pin_x - $x0)}]
  set length [expr {$rise + $run}]
  if {$length <= $::env(SRAM_CLOCK_NEAR) * $dbu} {
    return 0
  }
  set count [expr {int(ceil(double($length) / $step_limit))}]
  set net [[$buffer findITerm Y] getNet]
  set core [$block getCoreArea]
  for {set index 1} {$index <= $count} {incr index} {
    # The point at this share of the path: up or down first, then along
    set along [expr {double($length) * $index / $count}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($pin_y > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($pin_x > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $pin_y
    }
    set x [expr {min(max(round($x) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set repeater [odb::dbInst_create $block $master ${name}_repeat_$index]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    # Each repeater hangs on the net before it and drives a new one
    set next [odb::dbNet_create $block ${name}_repeat_${index}_clk]
    $next setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $next
    set net $next
  }
  # The pin hangs on the last repeater
  set sram_pin [[$block findInst $inst_name] findITerm $pin]
  $sram_pin disconnect
  $sram_pin connect $net
  puts [format "SRAM clock pin %s/%s: %d repeaters on %.1f um" $inst_name $pin $count [expr {double($length) / $dbu}]]
  return $count
}
set repeaters 0
foreach entry $::sram_clock_buffers {
  incr repeaters [::sram_repeat {*}$entry]
}
puts "SRAM clock repeaters: $repeaters"
if {$repeaters > 0} {
  global_connect
}

# Bring each SRAM clock pin to its clock's mean register arrival
# The SRAMs at the far end of the row lie up to 150 um from the nearest leaf of
# their clock, and that wire left their read clocks up to 130 ps after the
# quarter flops (top-route-2). Each round, every SRAM clock buffer whose pin
# arrives more than SRAM_CLOCK_TOLERANCE (ps) after its clock's mean register
# arrival at SS takes its input one level further up the tree, where the
# level's driver is a buffer. The registers' mean does not move.
proc ::sram_pin_arrival {inst_name pin} {
  return [get_property [get_pins $inst_name/$pin] arrival_max_rise]
}
proc ::clock_register_mean {clock} {
  set values {}
  foreach clock_pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $clock_pin] getInst] getMaster] isBlock]} {
      continue
    }
    lappend values [get_property $clock_pin arrival_max_rise]
  }
  if {[llength $values] == 0} {
    error "top_post_cts: no register on $clock"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
estimate_parasitics -placement
set branch_heads {}
dict for {group entry} $::top_tree_groups {
  lappend branch_heads [lindex $entry 1]
}
set sram_means {}
for {set round 1} {$round <= $::env(SRAM_CLOCK_ROUNDS)} {incr round} {
  set raised 0
  foreach entry $::sram_clock_buffers {
    lassign $entry name inst_name pin
    set clocks [lmap clock [get_property [get_pins $inst_name/$pin] clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
      error "top_post_cts: $inst_name/$pin has the clocks {$clocks}, not one"
    }
    set clock [lindex $clocks 0]
    if {![dict exists $sram_means $clock]} {
      dict set sram_means $clock [::clock_register_mean $clock]
    }
    set late [expr {[::sram_pin_arrival $inst_name $pin] - [dict get $sram_means $clock]}]
    if {$late <= $::env(SRAM_CLOCK_TOLERANCE)} {
      continue
    }
    set input [[$block findInst $name] findITerm A]
    # Stay at or below the branch head, where the balance's delay buffers go
    if {[[$input getNet] getName] in $branch_heads} {
      continue
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" || [[[$driver getInst] findITerm A] getNet] eq "NULL"} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $upper
    incr raised
    puts [format "SRAM clock round %d: %s/%s %.1f ps after the %s registers' mean, now on %s" $round $inst_name $pin $late $clock [$upper getName]]
  }
  if {$raised == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach entry $::sram_clock_buffers {
  lassign $entry name inst_name pin
  set clock [get_name [lindex [get_property [get_pins $inst_name/$pin] clocks] 0]]
  puts [format "SRAM clock final: %s/%s %.1f ps from the %s registers' mean" $inst_name $pin \
    [expr {[::sram_pin_arrival $inst_name $pin] - [dict get $sram_means $clock]}] $clock]
}

# Delay the register branches of the scripted trunks to the lanes' flops
# This comes after the SRAM clock pins hang on the tree, whose buffers it
# then counts: balanced first, the quarter branch took SRAM clock buffers on
# its delay buffers afterwards, and its registers came 190 ps after the core
# family's reference register in shift mode at SS (top-route-3).
source $::env(FLOW_SCRIPTS)/top_clock_balance.tcl

# Keep the clock-unit cells again through repair
foreach name $::kept_clock_cells {
  [$block findInst $name] setDoNotTouch 1
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl
