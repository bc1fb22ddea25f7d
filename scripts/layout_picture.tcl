# Top layout picture

# Draws the routed top as an SVG: the die, the lane row, the SRAM row, the
# DAC register row, the other registers faintly, and each clock net as lines
# from its driver to its loads, so that the trunks and branches show. The
# supply grid is left out. Environment: PICTURE_ODB (database), PICTURE_SVG
# (output file). scripts/layout_picture.sh turns the SVG into the PNG.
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

set out [open $::env(PICTURE_SVG) w]
puts $out [format {<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">} [expr {$width + 2}] [expr {$height + 24}]]
puts $out [format {<rect x="0" y="0" width="%.0f" height="%.0f" style="fill:#ffffff"/>} [expr {$width + 2}] [expr {$height + 24}]]
puts $out [format {<rect x="0" y="0" width="%.1f" height="%.1f" style="fill:#ffffff;stroke:#000000;stroke-width:1"/>} $width $height]

# Draw the macros and cells
set counts {lane 0 sram 0 dac 0 clock 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  if {$master_name eq "fpi_lane"} {
    box $out $inst "fill:#c9d9f2;stroke:#2f5597;stroke-width:1"
    dict incr counts lane
  } elseif {[string match fakeregfile* $master_name]} {
    box $out $inst "fill:#f8cba0;stroke:#c55a11;stroke-width:1"
    dict incr counts sram
  } elseif {[string match u_dac_row.* $name] && [regexp {^(SDFH|DFF)} $master_name]} {
    box $out $inst "fill:#2e8b57;stroke:none" 2.5
    dict incr counts dac
  } elseif {[regexp {^(SDFH|DFF)} $master_name]} {
    box $out $inst "fill:#8c8c8c;stroke:none" 1.2
  }
}

# Draw each clock net from its driver to its loads
set colours {clk_core #d00000 clk_half #7030a0 clk_quarter #ff8c00 clk_pcs #0070c0 clk_ctrl #00a0a0}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set terms [$net getBTerms]
    if {[llength $terms] == 0} {
      continue
    }
    set source [[lindex $terms 0] getBBox]
  } else {
    set source [[$driver getInst] getBBox]
  }
  set colour #d00000
  dict for {clock value} $colours {
    if {[string match *${clock}* [$net getName]]} {
      set colour $value
    }
  }
  set x0 [px [expr {([$source xMin] + [$source xMax]) / 2}]]
  set y0 [py [expr {([$source yMin] + [$source yMax]) / 2}]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set b [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set b [$iterm getBBox]
    }
    set x1 [px [expr {([$b xMin] + [$b xMax]) / 2}]]
    set y1 [py [expr {([$b yMin] + [$b yMax]) / 2}]]
    puts $out [format {<line x1="%s" y1="%s" x2="%s" y2="%s" style="stroke:%s;stroke-width:0.6;stroke-opacity:0.8"/>} \
      $x0 $y0 $x1 $y1 $colour]
  }
  dict incr counts clock
}
# Add a legend
set legend {
  {#c9d9f2 "lanes (fpi_lane)"} {#f8cba0 "SRAMs"} {#2e8b57 "DAC register row"} {#8c8c8c "other registers"}
  {#d00000 "clk_core"} {#7030a0 "clk_half"} {#ff8c00 "clk_quarter"} {#0070c0 "clk_pcs"} {#00a0a0 "clk_ctrl"}
}
set x 6
foreach item $legend {
  lassign $item colour text
  puts $out [format {<rect x="%d" y="%.1f" width="10" height="10" style="fill:%s"/>} $x [expr {$height + 8}] $colour]
  puts $out [format {<text x="%d" y="%.1f" font-family="DejaVu Sans" font-size="11">%s</text>} [expr {$x + 13}] [expr {$height + 17}] $text]
  incr x [expr {26 + 7 * [string length $text]}]
}
puts $out "</svg>"
close $out
puts "layout_picture: [dict get $counts lane] lanes, [dict get $counts sram] SRAMs, [dict get $counts dac] DAC row registers, [dict get $counts clock] clock nets in $::env(PICTURE_SVG)"
if {[dict get $counts lane] != 8 || [dict get $counts sram] != 12 || [dict get $counts dac] == 0 || [dict get $counts clock] == 0} {
  error "layout_picture: the database lacks lanes, SRAMs, DAC registers or clock nets"
}
