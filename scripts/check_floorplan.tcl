# Floorplan and scan plan check

# Read in openroad: CHECK_LEVEL names the level, CHECK_CONFIG its flow settings,
# CHECK_FLOORPLAN_ODB the database after the floorplan and CHECK_ODB the placed
# one. CHECK_ALLOW_UNCHECKED lists the checks that may stay unmade (chains,
# before they are stitched); they are still printed as not checked.

set passed 0
set failed 0
set unchecked 0
set allowed [expr {[info exists ::env(CHECK_ALLOW_UNCHECKED)] ? $::env(CHECK_ALLOW_UNCHECKED) : ""}]

proc pass {name detail} {
  global passed
  incr passed
  puts "PASS $name: $detail"
}

proc fail {name detail} {
  global failed
  incr failed
  puts "FAIL $name: $detail"
}

proc not_checked {name detail} {
  global unchecked allowed
  if {$name in $allowed} {
    puts "NOT CHECKED $name (allowed by CHECK_ALLOW_UNCHECKED): $detail"
  } else {
    incr unchecked
    puts "NOT CHECKED $name: $detail"
  }
}

proc microns {value {block ""}} {
  if {$block eq ""} {
    set block [ord::get_db_block]
  }
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Plans of the two levels
# Pin rules: patterns, edge, the stretch of the edge as fractions of the die's
# length, and whether the rule follows the previous one west to east.
set plans {
  fpi_lane {
    utilization 58.0
    growth 10.0
    top_layer M6
    supply_layer M6
    chains 4
    macros {}
    pins {
      {{smp_win*} north 0.0 1.0 first}
      {{coef_we coef_bank coef_tap* coef_data*} north 0.0 1.0 next}
      {{bank_sel} north 0.0 1.0 next}
      {{trim_coef*} north 0.0 1.0 next}
      {{test_mode scan_en scan_in* scan_out*} north 0.0 1.0 next}
      {{br_out* nbr_in*} south 0.0 0.5 first}
      {{rst_core_n clk_core clk_half rst_half_n} south 0.44 0.56 next}
      {{dac_out*} south 0.5 1.0 next}
    }
  }
  peregrine_fpi {
    utilization 52.0
    growth 10.0
    top_layer M7
    supply_layer M7
    chains 40
    macros {
      {fpi_lane R0}
      {fakeregfile_128x64 pairs}
    }
    pins {
      {{dac_data*} south 0.0 0.95 first}
      {{clk_core rst_core_n dac_sync dac_skew_err*} south 0.35 0.65 any}
      {{pcs_data* pcs_valid pcs_sof clk_pcs rst_pcs_n} south 0.85 1.0 any}
      {{ctrl_* clk_ctrl rst_ctrl_n} north 0.3 1.0 any}
      {{test_mode scan_en} north 0.0 0.3 any}
      {{scan_in* scan_out*} north 0.0 0.95 any}
    }
  }
}

set level $::env(CHECK_LEVEL)
if {![dict exists $plans $level]} {
  error "check_floorplan: no plan for level $level"
}
set plan [dict get $plans $level]
puts "check_floorplan: $level, plan utilization [dict get $plan utilization]%"

# Flow settings
# A speed grade's config.mk includes the release's and then overrides some of
# its settings, so an included file is read where its include line stands.
# $(GRADE_ROOT) is the project root; any other variable in an include line
# stops the check, since its file cannot be known here.
set root [file normalize [file join [file dirname [info script]] ..]]
set settings {}
proc read_settings {path} {
  global settings root
  if {![file isfile $path]} {
    error "check_floorplan: flow settings $path are missing"
  }
  set config [open $path]
  while {[gets $config line] >= 0} {
    if {[regexp {^\s*-?include\s+(.*?)\s*$} $line -> included]} {
      set included [string map [list {$(GRADE_ROOT)} $root] $included]
      if {[string first {$} $included] >= 0 || [llength $included] != 1} {
        close $config
        error "check_floorplan: $path includes '$included', which is not one file under \$(GRADE_ROOT)"
      }
      puts "check_floorplan: $path includes $included"
      read_settings $included
    } elseif {[regexp {^\s*export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
read_settings $::env(CHECK_CONFIG)

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "check_floorplan: $::env(CHECK_CONFIG) does not set $name"
  }
  return [dict get $settings $name]
}

# Starting utilization, from the floorplan database
proc utilization {block} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth] $block] * [microns [$master getHeight] $block]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx] $block] * [microns [$core dy] $block]}]
  return [expr {100.0 * $cell_area / $core_area}]
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set start [utilization [[$floorplan_db getChip] getBlock]]
set target [dict get $plan utilization]
if {abs($start - $target) <= 2.0} {
  pass utilization [format "%.1f%% at the floorplan, plan %.0f%% (within 2 points)" $start $target]
} else {
  fail utilization [format "%.1f%% at the floorplan, plan %.0f%% (more than 2 points off)" $start $target]
}

# Placed database
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set placed [utilization $block]
set ceiling [expr {$target + [dict get $plan growth]}]
if {$placed <= $ceiling} {
  pass utilization_placed [format "%.1f%% after placement, at most %.0f%%" $placed $ceiling]
} else {
  fail utilization_placed [format "%.1f%% after placement, over %.0f%%" $placed $ceiling]
}

# Macros: orientation and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength [dict get $plan macros]] == 0} {
  if {[llength $macros] == 0} {
    pass macros "the plan has no macros in $level, and the layout has none"
  } else {
    fail macros "the plan has no macros in $level, the layout has [llength $macros]"
  }
}
foreach rule [dict get $plan macros] {
  lassign $rule master_name orientation
  set found [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]
  if {[llength $found] == 0} {
    fail orientation "no instance of $master_name"
    continue
  }
  if {$orientation eq "pairs"} {
    # A pair shares one pin channel: the west macro is mirrored, so that its
    # pins face east, and its partner's face west.
    set lone {}
    foreach inst $found {
      if {[$inst getOrient] ni {R0 MY}} {
        lappend lone "[$inst getName] [$inst getOrient]"
        continue
      }
      set box [$inst getBBox]
      set partner ""
      foreach other $found {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] != [$box yMin]} {
          continue
        }
        if {[$inst getOrient] eq "MY" && [$other getOrient] eq "R0" && [$other_box xMin] > [$box xMax]} {
          set partner $other
        }
        if {[$inst getOrient] eq "R0" && [$other getOrient] eq "MY" && [$other_box xMax] < [$box xMin]} {
          set partner $other
        }
      }
      if {$partner eq ""} {
        lappend lone [$inst getName]
      }
    }
    if {[llength $lone] == 0} {
      pass orientation "[llength $found] $master_name in mirrored pairs with facing pins"
    } else {
      fail orientation "$master_name without a facing partner: $lone"
    }
  } else {
    set wrong [lmap inst $found {expr {[$inst getOrient] eq $orientation ? [continue] : "[$inst getName] [$inst getOrient]"}}]
    if {[llength $wrong] == 0} {
      pass orientation "[llength $found] $master_name all $orientation"
    } else {
      fail orientation "$master_name not $orientation: $wrong"
    }
  }
}

# Every macro keeps a halo clear of standard cells
if {[llength $macros] > 0} {
  set missing {}
  set intruders 0
  foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend missing [$inst getName]
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] getType] eq "BLOCK" || ![$cell isPlaced]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
        incr intruders
      }
    }
  }
  if {[llength $missing] == 0 && $intruders == 0} {
    pass keepouts "[llength $macros] macros, each with a halo that no standard cell enters"
  } else {
    fail keepouts "macros without a halo: [llength $missing] ([lrange $missing 0 4]), cells inside halos: $intruders"
  }
}

# Pin sides and order
proc pin_edge {bterm die} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return none
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  }
  return inside
}

proc pin_position {bterm edge} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$edge in {north south}} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bit_index {name} {
  set index 0
  regexp {\[([0-9]+)\]$} $name -> index
  return $index
}

set covered {}
set previous_end ""
foreach rule [dict get $plan pins] {
  lassign $rule patterns edge low high sequence
  set length [expr {$edge in {north south} ? [$die dx] : [$die dy]}]
  set origin [expr {$edge in {north south} ? [$die xMin] : [$die yMin]}]
  set members {}
  foreach pattern $patterns {
    set matched 0
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend members $bterm
        incr matched
      }
    }
    if {$matched == 0} {
      fail pins "no port matches $pattern"
    }
  }
  set problems {}
  set positions {}
  foreach bterm $members {
    set name [$bterm getName]
    lappend covered $name
    set actual [pin_edge $bterm $die]
    if {$actual ne $edge} {
      lappend problems "$name on $actual"
      continue
    }
    set position [pin_position $bterm $edge]
    set fraction [expr {double($position - $origin) / $length}]
    if {$fraction < $low || $fraction > $high} {
      lappend problems [format "%s at %.2f of the edge" $name $fraction]
    }
    lappend positions [list $position $name]
  }

  # Buses run in index order, and a rule marked next follows the one before
  if {$sequence ne "any"} {
    foreach pattern $patterns {
      set bits [lsearch -all -inline -glob -index 1 $positions $pattern]
      set bits [lsort -integer -command {apply {{a b} {expr {[bit_index [lindex $a 1]] - [bit_index [lindex $b 1]]}}}} $bits]
      set last ""
      foreach bit $bits {
        if {$last ne "" && [lindex $bit 0] < $last} {
          lappend problems "[lindex $bit 1] out of index order"
        }
        set last [lindex $bit 0]
      }
    }
  }
  if {[llength $positions] > 0} {
    set sorted [lsort -integer -index 0 $positions]
    set start [lindex $sorted 0 0]
    if {$sequence eq "next" && $previous_end ne "" && $start < $previous_end} {
      lappend problems "starts west of the group before it"
    }
    set previous_end [lindex $sorted end 0]
  }
  set label "[join $patterns { }] on the $edge edge"
  if {[llength $problems] == 0} {
    pass pins "$label ([llength $members] pins)"
  } else {
    fail pins "$label: [llength $problems] misplaced, [lrange $problems 0 5]"
  }
}

set stray {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $covered} {
    lappend stray [$bterm getName]
  }
}
if {[llength $stray] == 0} {
  pass pins "every signal port is in a planned group"
} else {
  fail pins "ports outside the plan: [lrange $stray 0 9]"
}

# Routing layers
set top_layer [dict get $plan top_layer]
set supply_layer [dict get $plan supply_layer]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[setting MAX_ROUTING_LAYER] eq $top_layer} {
  pass layers "MAX_ROUTING_LAYER is $top_layer"
} else {
  fail layers "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], plan $top_layer"
}
if {[setting TOP_SUPPLY_LAYER] eq $supply_layer} {
  pass layers "TOP_SUPPLY_LAYER is $supply_layer"
} else {
  fail layers "TOP_SUPPLY_LAYER is [setting TOP_SUPPLY_LAYER], plan $supply_layer"
}

set high_pins {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        dict set supply_pin_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
if {[llength $high_pins] == 0} {
  pass layers "no signal pin above $top_layer"
} else {
  fail layers "signal pins above $top_layer: [lrange $high_pins 0 5]"
}
if {[dict keys $supply_pin_layers] eq [list $supply_layer]} {
  pass layers "supply pins on $supply_layer"
} else {
  fail layers "supply pins on [dict keys $supply_pin_layers], plan $supply_layer"
}

set high_wires {}
set routed {}
set supply_top 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set level [$layer getRoutingLevel]
      if {$supply} {
        set supply_top [expr {max($supply_top, $level)}]
      } elseif {$level > $top_level} {
        lappend high_wires [$net getName]
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    lappend routed [$net getName]
  }
}
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
if {$supply_top == $supply_level} {
  pass layers "the grid ends on $supply_layer"
} else {
  fail layers "the grid ends on routing level $supply_top, plan $supply_layer"
}
if {[llength $high_wires] > 0} {
  fail layers "special signal wires above $top_layer: [lrange $high_wires 0 5]"
} elseif {[llength $routed] > 0} {
  not_checked layers "[llength $routed] signal nets are routed, and this check reads no routed wires"
} else {
  pass layers "no signal wire yet, and no special signal wire above $top_layer"
}

# Scan flops: every plain flop swapped, the flops of SCAN_EXCLUDE (synchronizer
# stages, and at the top the divider flops) kept plain
set sync_patterns [setting SCAN_EXCLUDE]
proc is_synchronizer {name} {
  global sync_patterns
  foreach pattern $sync_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_flops {}
set plain {}
set scanned_sync {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
    if {[is_synchronizer $name]} {
      lappend scanned_sync $name
    }
  } elseif {[string match DFFHQN* $master] && ![is_synchronizer $name]} {
    lappend plain $name
  }
}
if {[llength $plain] == 0} {
  pass scan_flops "[llength $scan_flops] scan flops, no plain flop outside SCAN_EXCLUDE"
} else {
  fail scan_flops "[llength $plain] plain flops outside SCAN_EXCLUDE: [lrange $plain 0 4]"
}
if {[llength $scanned_sync] == 0} {
  pass scan_flops "no flop of SCAN_EXCLUDE is a scan flop"
} else {
  fail scan_flops "flops of SCAN_EXCLUDE made scan flops: [lrange $scanned_sync 0 4]"
}

# Clock domain of a flop: the clock ports that its clock pin traces back to.
# The core family (core, half, quarter) all trace to clk_core.
proc clock_roots {iterm {depth 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 64} {
    return {}
  }
  set roots {}
  foreach bterm [$net getBTerms] {
    lappend roots [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A A1 A2 B1 B2 CLK}} {
        lappend roots {*}[clock_roots $input [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique [lsearch -all -inline -glob $roots clk_*]]
}

proc domain {flop} {
  set roots [clock_roots [$flop findITerm CLK]]
  if {$roots eq {clk_pcs}} {
    return pcs
  } elseif {$roots eq {clk_ctrl}} {
    return ctrl
  } elseif {$roots in {{clk_core} {clk_core clk_half} {clk_half}}} {
    return core
  }
  return "unknown ($roots)"
}

# Clock of a flop within its family: the clock mux or divider output cell that
# its clock pin traces back to (core, half, quarter), else the clock port
proc clock_source {iterm {depth 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 64} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[string match clk_* [$bterm getName]]} {
      return [string map {clk_ ""} [$bterm getName]]
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {u_(core|half|quarter)_(mux|out)\.} [$inst getName] -> clock]} {
      return $clock
    }
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        return [clock_source $input [expr {$depth + 1}]]
      }
    }
  }
  return ""
}

# Loads that a chain net reaches through buffers, inverters and lockup latches:
# scan inputs of flops, scan_in pins of lanes, and scan_out ports. Each load
# ends with 1 if its path passes a lockup latch.
proc chain_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net latched
    if {$net eq "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] "" $latched]
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst "" $latched]
      } elseif {[[$inst getMaster] getType] eq "BLOCK" && [string match scan_in* $pin]} {
        lappend found [list block $inst $pin $latched]
      } elseif {[regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]] && $pin in {A D}} {
        set through [expr {$latched || [string match DLL* [[$inst getMaster] getName]]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [list [$output getNet] $through]
          }
        }
      }
    }
  }
  return $found
}

# Follow one chain from its scan_in port to a scan_out port: the port reached,
# the chain's flops and lanes, and for each whether a lockup latch leads to it
proc trace_chain {block port} {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set latches {}
  set previous ""
  while {[llength $flops] < 100000} {
    set loads [lsearch -all -inline -not -index 1 [chain_loads $net] $previous]
    set ends [lsearch -all -inline -index 0 $loads port]
    if {[llength $ends] > 0} {
      return [list [lindex $ends 0 1] $flops $latches]
    }
    if {[llength $loads] != 1} {
      return [list "" $flops $latches]
    }
    lassign [lindex $loads 0] kind inst pin latched
    if {$inst in $flops} {
      return [list "" $flops $latches]
    }
    lappend flops $inst
    lappend latches $latched
    set previous $inst
    if {$kind eq "flop"} {
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    }
  }
  return [list "" $flops $latches]
}

# Chains
set scan_ports [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
set unstitched {}
set stitched {}
foreach port $scan_ports {
  if {[llength [chain_loads [[$block findBTerm $port] getNet]]] == 0} {
    lappend unstitched $port
  } else {
    lappend stitched $port
  }
}
if {[llength $unstitched] > 0} {
  not_checked chains "chain count, chain ends, domain mixing and synchronizer stages in the chains from [llength $unstitched] scan_in ports, which reach no scan flop yet: [lrange $unstitched 0 3][expr {[llength $unstitched] > 4 ? " ..." : ""}]"
}
if {[llength $stitched] > 0} {
  set chain_count 0
  set broken {}
  set mixed {}
  set sync_in_chain {}
  set unlatched {}
  set lockups 0
  set chained 0
  set blocks 0
  foreach port $stitched {
    lassign [trace_chain $block $port] end flops latches
    if {$end eq ""} {
      lappend broken $port
      continue
    }
    incr chain_count
    incr chained [llength $flops]
    set domains {}
    foreach flop $flops {
      if {[[$flop getMaster] getType] eq "BLOCK"} {
        # A lane's own chain is checked at the lane; the lane is core family.
        incr blocks
        dict set domains core 1
        continue
      }
      dict set domains [domain $flop] 1
      if {[is_synchronizer [$flop getName]]} {
        lappend sync_in_chain "[$flop getName] in $port"
      } else {
        set driver_domain ""
        foreach driver [[[$flop findITerm D] getNet] getITerms] {
          if {[$driver isOutputSignal] && [string match *DFF* [[[$driver getInst] getMaster] getName]]} {
            set driver_domain [domain [$driver getInst]]
          }
        }
        if {$driver_domain ne "" && $driver_domain ne [domain $flop]} {
          lappend sync_in_chain "[$flop getName] in $port (D from a $driver_domain flop)"
        }
      }
    }
    if {[dict size $domains] > 1} {
      lappend mixed "$port: [dict keys $domains]"
    }
    # A link between flops of two clocks of the family passes a lockup latch
    set previous_clock ""
    foreach flop $flops latched $latches {
      if {[[$flop getMaster] getType] eq "BLOCK"} {
        set previous_clock ""
        continue
      }
      set clock [clock_source [$flop findITerm CLK]]
      if {$clock eq ""} {
        lappend unlatched "[$flop getName] in $port (clock not traced)"
      } elseif {$previous_clock ne "" && $clock ne $previous_clock} {
        if {$latched} {
          incr lockups
        } else {
          lappend unlatched "[$flop getName] in $port ($previous_clock to $clock)"
        }
      }
      set previous_clock $clock
    }
  }
  set planned [dict get $plan chains]
  if {[llength $broken] == 0 && $chain_count + [llength $unstitched] == $planned} {
    pass chains "$chain_count stitched chains from scan_in to scan_out ($chained flops and lane chains, $blocks of them lanes), [llength $unstitched] not stitched, plan $planned"
  } else {
    fail chains "$chain_count complete chains and [llength $unstitched] unstitched, plan $planned, broken at: [lrange $broken 0 7]"
  }
  if {[llength $mixed] == 0} {
    pass chains "no stitched chain mixes clk_pcs, clk_ctrl and the core family"
  } else {
    fail chains "chains that mix domains: $mixed"
  }
  if {[llength $unlatched] == 0} {
    pass chains "every link between two clocks of a family passes a lockup latch ($lockups links)"
  } else {
    fail chains "links between clocks without a lockup latch: [lrange $unlatched 0 5]"
  }
  if {[llength $sync_in_chain] == 0} {
    pass chains "no synchronizer stage in a stitched chain"
  } else {
    fail chains "synchronizer stages in chains: [lrange $sync_in_chain 0 5]"
  }
}

puts "check_floorplan: $passed passed, $failed failed, $unchecked not checked"
if {$failed > 0 || $unchecked > 0} {
  exit 1
}
