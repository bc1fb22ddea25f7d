# Scan chain stitching

# Runs after global placement, so that chains follow the cells' positions.
# SCAN_CHAINS lists each family of clock domains with its chain numbers, for
# example "core {32 33 34 35} pcs {36 37 38} ctrl {39}". Within a family the
# flops are ordered by domain, then along a serpentine of SCAN_BAND um bands
# from north to south, and cut into chains of equal length. A link from one
# domain to another goes through a lockup latch on the launching flop's clock.
# Each scan_out port is driven through a SCAN_PORT_BUFFER next to its pin.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND) * $units)}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$lockup_master eq "NULL"} {
  error "scan_stitch: no DLLx1_ASAP7_75t_R in the libraries"
}

# Domain of a clock pin: the divided clock's output cell or the clock port
# that its net traces back to, through buffers, gates and muxes
proc clock_domains {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 64} {
    return {}
  }
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[string match *u_half_out* [$inst getName]]} {
      lappend found clk_half
      continue
    }
    if {[string match *u_quarter_out* [$inst getName]]} {
      lappend found clk_quarter
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A A1 B1 CLK}} {
        lappend found {*}[clock_domains $input [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

proc flop_domain {inst} {
  set roots [clock_domains [$inst findITerm CLK] 0]
  foreach domain {clk_quarter clk_half clk_pcs clk_ctrl clk_core} {
    if {$domain in $roots} {
      return $domain
    }
  }
  error "scan_stitch: no clock found for [$inst getName] ($roots)"
}

# Collect the scan flops by family
set families {clk_core core clk_half core clk_quarter core clk_pcs pcs clk_ctrl ctrl}
set domain_rank {clk_half 0 clk_quarter 1 clk_core 2 clk_pcs 3 clk_ctrl 4}
set members {}
set top_y [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [flop_domain $inst]
  lassign [$inst getLocation] x y
  set row [expr {($top_y - $y) / $band}]
  set along [expr {$row % 2 == 0 ? $x : -$x}]
  dict lappend members [dict get $families $domain] [list $inst $domain [dict get $domain_rank $domain] $row $along]
}

# Net on a flop's QN, made where the output was left open
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Drive a scan_out port from the chain's last net through a port buffer,
# dropping its tie-off. The buffer stands inside the core next to the pin.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  set index [regsub -all {[^0-9]} $name ""]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} {
    error "scan_stitch: no cell $::env(SCAN_PORT_BUFFER)"
  }
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_buffer_${index}_y"]
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
}

# Stitch each family
set lockups 0
foreach {family chains} $::env(SCAN_CHAINS) {
  if {![dict exists $members $family]} {
    error "scan_stitch: no scan flop in the $family family"
  }
  # Tcl sorts are stable, so three passes order by domain, band and position
  set flops [lsort -integer -index 4 [dict get $members $family]]
  set flops [lsort -integer -index 3 $flops]
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set per_chain [expr {($count + [llength $chains] - 1) / [llength $chains]}]
  set start 0
  foreach chain $chains {
    set links [lrange $flops $start [expr {$start + $per_chain - 1}]]
    incr start $per_chain
    if {[llength $links] == 0} {
      error "scan_stitch: chain $chain of the $family family has no flop"
    }
    set net [port_net $block "scan_in\[$chain\]"]
    set previous_domain ""
    set previous_flop ""
    set chain_lockups 0
    foreach link $links {
      lassign $link inst domain
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
        lassign [$previous_flop getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
        [$latch findITerm Q] connect $net
        incr chain_lockups
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [output_net $block $inst]
      set previous_domain $domain
      set previous_flop $inst
    }
    drive_port $block "scan_out\[$chain\]" $net
    incr lockups $chain_lockups
    puts "Scan chain $chain: [llength $links] flops, $chain_lockups lockup latches, $family family"
  }
}

# Connect the supplies of new and kept cells
# global_connect skips cells marked do-not-touch, such as the clock unit's
# delay line, so the mark is lifted around it.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "Scan stitch: $lockups lockup latches"
