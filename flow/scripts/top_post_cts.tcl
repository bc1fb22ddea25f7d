# Top timing repair after the clock tree

# Delay the register branches of the scripted trunks to the lanes' flops
source $::env(FLOW_SCRIPTS)/top_clock_balance.tcl

# Hang each SRAM clock pin on the nearest leaf of its clock's register tree
set block [ord::get_db_block]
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
  # Drive the pin from a buffer of its own next to it, so that the leaf carries
  # one buffer input and not the wire to a macro pin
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
  [$buffer findITerm A] connect $best
  set pin_net [odb::dbNet_create $block ${name}_clk]
  $pin_net setSigType CLOCK
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  puts [format "SRAM clock pin %s/%s on %s through %s, %.1f um from the leaf's driver" $inst_name $pin [$best getName] \
    $name [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect

# Keep the clock-unit cells again through repair
foreach name $::kept_clock_cells {
  [$block findInst $name] setDoNotTouch 1
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl
