# Setup repair after detailed placement

# Repair against ideal clocks, ahead of the tree, so that port buffers and
# undersized drivers on the lane's port paths are mended before the tree is
# built on their placement.
log_cmd estimate_parasitics -placement
repair_timing_helper -setup

# Move cells with slack to LVT
# Synthesis maps for delay over all three thresholds and leaves about 40% of
# the cells in SLVT, over the 35% allowed. Every SLVT cell whose outputs keep
# VT_RECOVER_MARGIN of setup slack takes the LVT cell of the same footprint,
# and setup is then repaired again for the few paths that this slows too far.
# The resizer's own power recovery does the same one cell at a time, which
# took over ten minutes for a tenth of the lane.
set margin $::env(VT_RECOVER_MARGIN)
set candidates {}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    continue
  }
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$slack > $margin} {
    lappend candidates [list $cell ${base}_ASAP7_75t_L]
  }
}
foreach candidate $candidates {
  lassign $candidate cell lvt
  replace_cell $cell $lvt
}
puts "Threshold recovery: [llength $candidates] SLVT cells with over $margin ps of slack moved to LVT"

# Mend the slews of the slower drivers, then setup
# Where MAX_WIRE_LENGTH is set, nets longer than that are buffered too: at the
# top, a BUFx3 drove the smp_win pins of four lanes over 220 um, which the
# estimate passed and the routed net then missed (top-route-2).
if {[info exists ::env(MAX_WIRE_LENGTH)]} {
  log_cmd repair_design -verbose -max_wire_length $::env(MAX_WIRE_LENGTH) \
    -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
} else {
  repair_design_helper
}
repair_timing_helper -setup

# Legalize the changes
log_cmd detailed_placement
log_cmd estimate_parasitics -placement
report_tns
report_wns

# Report the SLVT share
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP BLOCK}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "Threshold mix: %d of %d cells in SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
