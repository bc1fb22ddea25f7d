# Top timing repair after the clock tree

# Leaf buffers that stand far from their registers move to them
# The tree builder left a few leaf buffers of the top strip up to 87 um from
# their registers (top-route-1), whose clock pins then saw 182 ps of slew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(SDFH|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    } else {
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
if {$moved > 0} {
  detailed_placement
}

# Delay the register branches of the scripted trunks to the lanes' flops
source $::env(FLOW_SCRIPTS)/top_clock_balance.tcl

# Hang each SRAM clock pin beside the nearest leaf of its clock's register tree:
# its own buffer takes the leaf buffer's input, so that the pin sits at the
# level of the registers and not one buffer below them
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
  # Drive the pin from a buffer of its own next to it, a peer of the leaf's
  # buffer on the leaf's parent net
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
  $buffer setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set pin_net [odb::dbNet_create $block ${name}_clk]
  $pin_net setSigType CLOCK
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  puts [format "SRAM clock pin %s/%s beside %s on %s through %s, %.1f um from the leaf's driver" $inst_name $pin [$best getName] [$parent getName] \
    $name [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect

# Keep the clock-unit cells again through repair
foreach name $::kept_clock_cells {
  [$block findInst $name] setDoNotTouch 1
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl
