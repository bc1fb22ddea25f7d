# Top layout picture

foreach name {PICTURE_ODB PICTURE_SVG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "layout_picture: $name is not set"
  }
}
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale 2.4
set width [expr {[$die dx] * $scale / $dbu}]
set height [expr {[$die dy] * $scale / $dbu}]

proc px {value} {
  return [format %.1f [expr {$value * $::scale / $::dbu}]]
}
proc py {value} {
  return [format %.1f [expr {$::height - $value * $::scale / $::dbu}]]
}
proc box {out inst style {least 0}} {
  set b [$inst getBBox]
  set w [expr {max([px [expr {[$b xMax] - [$b xMin]}]], $least)}]
  set h [expr {max([px [expr {[$b yMax] - [$b yMin]}]], $least)}]
  puts $out [format {<rect x="%s" y="%.1f" width="%.1f" height="%.1f" style="%s"/>} \
    [px [$b xMin]] [expr {[py [$b yMax]] - ($h - [px [expr {[$b yMax] - [$b yMin]}]])}] $w $h $style]
}

# Read the marked cells
set marks {}
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  set file [open $::env(PICTURE_MARK)]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "layout_picture: $::env(PICTURE_MARK) line $number names $name, which is no instance of [$block getName]"
    }
    lappend marks $inst
  }
  close $file
  if {[llength $marks] == 0} {
    error "layout_picture: $::env(PICTURE_MARK) names no instance"
  }
  puts "layout_picture: [llength $marks] cells to mark from $::env(PICTURE_MARK)"
}

set out [open $::env(PICTURE_SVG) w]
puts $out [format {<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">} [expr {$width + 2}] [expr {$height + 40}]]
puts $out [format {<rect x="0" y="0" width="%.0f" height="%.0f" style="fill:#ffffff"/>} [expr {$width + 2}] [expr {$height + 40}]]
puts $out [format {<rect x="0" y="0" width="%.1f" height="%.1f" style="fill:#ffffff;stroke:#000000;stroke-width:1;stroke-opacity:1"/>} $width $height]

# Find the clock pins of the cells and macros
set clock_pins {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        dict lappend clock_pins [$cell getName] [$mterm getName]
      }
    }
  }
}

# Draw the macros and registers, and note the nets on their clock pins
set counts {lane 0 sram 0 dac 0 clock 0 segment 0}
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  if {$master_name eq "fpi_lane"} {
    box $out $inst "fill:#c9d9f2;stroke:#2f5597;stroke-width:1;stroke-opacity:1"
    dict incr counts lane
  } elseif {[string match fakeregfile* $master_name]} {
    box $out $inst "fill:#f8cba0;stroke:#c55a11;stroke-width:1;stroke-opacity:1"
    dict incr counts sram
  } elseif {[string match u_dac_row.* $name] && [regexp {^(SDFH|DFF)} $master_name]} {
    box $out $inst "fill:#2e8b57;stroke:none" 2.5
    dict incr counts dac
  } elseif {[regexp {^(SDFH|DFF)} $master_name]} {
    box $out $inst "fill:#8c8c8c;stroke:none" 1.2
  }
  if {[dict exists $clock_pins $master_name]} {
    foreach pin [dict get $clock_pins $master_name] {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        lappend sinks $net
      }
    }
  }
}

# Signal input nets of a cell
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Collect the clock networks from the clock pins back to the ports and dividers
# A net is taken back through every buffer and inverter that drives it. At a
# cell with several inputs (the clock muxes) only the inputs that come, through
# buffers and inverters, from a register output (a divider) or from a net
# already in the network are followed, so that the mux selects stay out.
set network [dict create]
set muxes [dict create]
set pending $sinks
while {[llength $pending] > 0} {
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $network $net]} {
      continue
    }
    dict set network $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $clock_pins [[$inst getMaster] getName]]} {
      continue
    }
    set inputs [input_nets $inst]
    if {[llength $inputs] == 1} {
      lappend pending [lindex $inputs 0]
    } elseif {[llength $inputs] > 1} {
      dict set muxes $inst 1
    }
  }
  foreach mux [dict keys $muxes] {
    foreach input [input_nets $mux] {
      if {[dict exists $network $input]} {
        continue
      }
      set net $input
      set found 0
      while {!$found} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {[dict exists $clock_pins [[$inst getMaster] getName]]} {
          set found 1
          break
        }
        set inputs [input_nets $inst]
        if {[llength $inputs] != 1} {
          break
        }
        set net [lindex $inputs 0]
        set found [dict exists $network $net]
      }
      if {$found} {
        lappend pending $input
      }
    }
  }
}

# Decode the routed wires of the clock nets into segments by layer
set segments [dict create]
set unrouted {}
set decoder [odb::dbWireDecoder]
foreach net [dict keys $network] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  dict incr counts clock
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
              || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] == 2 && $point ne $last} {
        dict lappend segments $layer "M[px [lindex $last 0]] [py [lindex $last 1]]L[px [lindex $point 0]] [py [lindex $point 1]]"
        dict incr counts segment
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
}
odb::delete_dbWireDecoder $decoder
if {[llength $unrouted] > 0} {
  error "layout_picture: [llength $unrouted] clock nets have no routed wire, for example [lindex $unrouted 0]"
}

# Draw the clock wires faintly, the upper layers on top
# The leaf wiring on M1 to M3 is drawn thinner than the trunks on M4 and up,
# because around the registers of the north strip it is dense enough to hide them.
set layer_styles {
  M1 {#7f7f7f 0.6 0.45} M2 {#4fb3e8 0.6 0.45} M3 {#1f3f9c 0.6 0.45} M4 {#2ca02c 1.2 0.7}
  M5 {#d62728 1.2 0.7} M6 {#8b5a00 1.2 0.7} M7 {#7030a0 1.2 0.7} M8 {#000000 1.2 0.7} M9 {#000000 1.2 0.7}
}
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  set name [$layer getName]
  if {[dict exists $segments $name]} {
    if {![dict exists $layer_styles $name]} {
      error "layout_picture: no style for clock wires on $name"
    }
    lappend layers $name
    lassign [dict get $layer_styles $name] colour stroke opacity
    puts $out [format {<path d="%s" style="fill:none;stroke:%s;stroke-width:%s;stroke-opacity:%s;stroke-linecap:square"/>} \
      [join [dict get $segments $name] ""] $colour $stroke $opacity]
  }
}

# Mark the listed cells and ring their region
if {[llength $marks] > 0} {
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach inst $marks {
    set b [$inst getBBox]
    set x [expr {([px [$b xMin]] + [px [$b xMax]]) / 2}]
    set y [expr {([py [$b yMin]] + [py [$b yMax]]) / 2}]
    puts $out [format {<rect x="%.1f" y="%.1f" width="5" height="5" style="fill:#ff00c0;stroke:#000000;stroke-width:0.5"/>} \
      [expr {$x - 2.5}] [expr {$y - 2.5}]]
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set radius [expr {hypot($x_max - $x_min, $y_max - $y_min) / 2 + 10}]
  # ImageMagick's own SVG renderer leaves out the stroke of an unfilled shape
  # unless stroke-opacity is given.
  puts $out [format {<circle cx="%.1f" cy="%.1f" r="%.1f" style="fill:none;stroke:#ff00c0;stroke-width:2.5;stroke-opacity:1"/>} \
    [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}] $radius]
}

# Add a legend: floorplan and marks on the first row, clock wire layers on the second
set legend {{#c9d9f2 "lanes (fpi_lane)"} {#f8cba0 "SRAMs"} {#2e8b57 "DAC register row"} {#8c8c8c "other registers"}}
if {[llength $marks] > 0} {
  lappend legend [list #ff00c0 "ECO cells ([llength $marks])"]
}
set x 6
foreach item $legend {
  lassign $item colour text
  puts $out [format {<rect x="%d" y="%.1f" width="10" height="10" style="fill:%s"/>} $x [expr {$height + 6}] $colour]
  puts $out [format {<text x="%d" y="%.1f" font-family="DejaVu Sans" font-size="11">%s</text>} [expr {$x + 13}] [expr {$height + 15}] $text]
  incr x [expr {26 + 7 * [string length $text]}]
}
puts $out [format {<text x="6" y="%.1f" font-family="DejaVu Sans" font-size="11">clock wires:</text>} [expr {$height + 32}]]
set x 84
foreach layer $layers {
  puts $out [format {<rect x="%d" y="%.1f" width="16" height="3" style="fill:%s"/>} $x [expr {$height + 26}] [lindex [dict get $layer_styles $layer] 0]]
  puts $out [format {<text x="%d" y="%.1f" font-family="DejaVu Sans" font-size="11">%s</text>} [expr {$x + 19}] [expr {$height + 32}] $layer]
  incr x 48
}
puts $out "</svg>"
close $out

puts "layout_picture: [dict get $counts lane] lanes, [dict get $counts sram] SRAMs, [dict get $counts dac] DAC row registers,\
  [dict get $counts clock] clock nets with [dict get $counts segment] wire segments on [join $layers {, }],\
  [llength $marks] marked cells in $::env(PICTURE_SVG)"
if {[dict get $counts lane] != 8 || [dict get $counts sram] != 12 || [dict get $counts dac] == 0 || [dict get $counts segment] == 0} {
  error "layout_picture: the database lacks lanes, SRAMs, DAC registers or clock wires"
}
