# Timing ECO on a routed database

source $::env(SCRIPTS_DIR)/util.tcl

# Check the inputs
foreach name {ECO_ODB ECO_SDC ECO_SPEF_SLOW ECO_SPEF_FAST ECO_SETUP_MARGIN ECO_HOLD_MARGIN
              ECO_HOLD_CELL ECO_ALLOW_NEGATIVE ECO_ANTENNA_ROUNDS RCX_RULES FILL_CELLS} {
  if {![env_var_exists_and_non_empty $name]} {
    error "ECO: $name is not set"
  }
}
foreach name {ECO_ODB ECO_SDC ECO_SPEF_SLOW ECO_SPEF_FAST RCX_RULES} {
  if {![file readable $::env($name)]} {
    error "ECO: $name names no readable file: $::env($name)"
  }
}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
foreach corner {slow fast} {
  set libs_name [string toupper $corner]_LIB_FILES
  if {$corner ni $corners || ![env_var_exists_and_non_empty $libs_name]} {
    error "ECO: the $corner corner is missing (CORNERS is '$corners', $libs_name must list its libraries)"
  }
  foreach lib $::env($libs_name) {
    if {![file readable $lib]} {
      error "ECO: $libs_name names no readable file: $lib"
    }
  }
}

# Read the libraries of both corners and the routed database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists FASTROUTE_TCL
set block [ord::get_db_block]
puts "ECO: [llength [$block getInsts]] instances in $::env(ECO_ODB)"

# Read the constraints with the built tree
set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC)

# Reading a SPEF that belongs to another layout, or to part of it, only
# warns, and OpenSTA's annotation report doesn't tell the corners apart. So
# the SPEF's nets are matched by name against every net that has routing.
proc read_corner_parasitics {corner spef} {
  if {![file readable $spef]} {
    error "ECO: no SPEF for the $corner corner: $spef"
  }
  set file [open $spef]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  if {![regexp {\*DESIGN\s+"([^"]*)"} $text -> design] || $design ne [$block getName]} {
    error "ECO: $spef is no SPEF of [$block getName]"
  }
  set names {}
  foreach {line index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} $text] {
    dict set names "*$index" [string map {\\ ""} $name]
  }
  set spef_nets {}
  foreach {line name} [regexp -all -inline -line {^\*D_NET\s+(\S+)} $text] {
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    dict set spef_nets [string map {\\ ""} $name] 1
  }
  unset text
  set missing {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"
        && ![dict exists $spef_nets [string map {\\ ""} [$net getName]]]} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    error "ECO: $spef leaves [llength $missing] routed nets without parasitics, [lrange $missing 0 4] among them"
  }
  log_cmd read_spef -corner $corner $spef
  puts "ECO: $spef read for the $corner corner, [dict size $spef_nets] nets"
}

# Report setup and hold at each corner
proc report_eco_timing {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup_wns [sta::worst_slack_scene $scene max]
    set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold_wns [sta::worst_slack_scene $scene min]
    set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
    puts [format "ECO %s: %-4s setup WNS %7s TNS %8s ps, hold WNS %7s TNS %8s ps" $label $corner \
      [sta::format_time $setup_wns 1] [sta::format_time $setup_tns 1] \
      [sta::format_time $hold_wns 1] [sta::format_time $hold_tns 1]]
  }
  puts "ECO $label: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints violated"
}

# Read the parasitics of each corner
read_corner_parasitics slow $::env(ECO_SPEF_SLOW)
read_corner_parasitics fast $::env(ECO_SPEF_FAST)

# Report timing before
report_eco_timing before
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner slow -group_path_count 5 -format end -digits 1

# Record cells, masters and connections before the repair
proc instance_state {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$term getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] $pins]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

# Remove fillers and follow the changes in the global routes
set_dont_use $::env(DONT_USE_CELLS)
log_cmd remove_fillers
log_cmd global_route -start_incremental

# Repair setup, then hold
# The setup repair only swaps thresholds, sizes up and swaps pins. Moves that
# change a net's topology (unbuffering, buffering, cloning) make the resizer
# rebuild the net from its detailed wires, and on this layout that stops with
# RSZ-0074 on nets whose pins it can't reach through them.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
log_cmd repair_timing -setup -setup_margin $setup_margin -sequence vt_swap,sizeup,swap -verbose
log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
report_eco_timing "after repair_timing (estimated)"

# Mend the hold endpoints that repair_timing left
# Drivers first take a slower threshold, and then a delay cell goes in front
# of each register input left, up to three deep, as long as the input keeps
# its setup margin. The kit's delay cells are barred from the resizer, so they
# are placed here by name.
set hold_cell $::env(ECO_HOLD_CELL)
if {[get_lib_cells -quiet */$hold_cell] eq ""} {
  error "ECO: the delay cell $hold_cell is in no library read"
}
set hold_pins {}
set left_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
  set endpoint [get_property $path endpoint]
  if {[get_pins -quiet $endpoint] eq ""} {
    lappend left_pins "[get_full_name $endpoint] (a port)"
  } else {
    lappend hold_pins [get_full_name $endpoint]
  }
}

# Estimate the nets that change here from placement. The resizer's routed
# source rebuilds them from detailed wires, which fails as above (GRT-0703).
est::set_parasitics_src placement

# Step the endpoints' drivers to a slower threshold
# A swap within the footprint keeps the pins and the wiring. It stays where
# the driver keeps its setup margin and the endpoint gains hold.
set vt_steps 0
foreach name $hold_pins {
  set pin [get_pins $name]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  for {set step 0} {$step < 2 && [get_property $pin slack_min] < $hold_margin} {incr step} {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
      break
    }
    set target ${base}_ASAP7_75t_[dict get {SL L L R} $vt]
    if {[get_lib_cells -quiet */$target] eq ""} {
      break
    }
    set hold_before [get_property $pin slack_min]
    replace_cell $inst $target
    if {[get_property $driver slack_max] < $setup_margin || [get_property $pin slack_min] <= $hold_before} {
      replace_cell $inst $master
      break
    }
    puts [format "ECO: %s to %s for %s: hold %.1f to %.1f ps" [get_full_name $inst] $target $name \
      $hold_before [get_property $pin slack_min]]
    incr vt_steps
  }
}
puts "ECO: $vt_steps threshold steps for hold"

# Put delay cells in front of the endpoints left
set delay_cells 0
foreach name $hold_pins {
  set pin [get_pins $name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set depth 0} {$depth < 3 && [get_property $pin slack_min] < $hold_margin} {incr depth} {
    set hold_before [get_property $pin slack_min]
    set setup_before [get_property $pin slack_max]
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -location $location \
      -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
    set inserted [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set hold_after [get_property $pin slack_min]
    set setup_after [get_property $pin slack_max]
    puts [format "ECO: %s at %s: hold %.1f to %.1f ps, setup %.1f to %.1f ps" $hold_cell $name \
      $hold_before $hold_after $setup_before $setup_after]
    if {$setup_after < $setup_margin || $hold_after <= $hold_before} {
      remove_buffers $inserted
      break
    }
    incr delay_cells
  }
  if {[get_property $pin slack_min] < $hold_margin} {
    lappend left_pins [format "%s (hold %.1f ps, setup %.1f ps)" $name \
      [get_property $pin slack_min] [get_property $pin slack_max]]
  }
}
puts "ECO: $delay_cells $hold_cell cells inserted for hold"
foreach pin $left_pins {
  puts "ECO: hold left under the margin at $pin"
}
report_eco_timing "after delay cells (estimated)"

# Find the new, removed, resized and reconnected cells
# A cell that only changed threshold keeps its outline and pin shapes, so it
# stays in place with its wires.
proc master_shapes {name} {
  set master [[ord::get_db] findMaster $name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

set changed {}
set swapped 0
set old_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name 1
    continue
  }
  lassign [dict get $before $name] old_master old_pins
  lassign [instance_state $inst] new_master new_pins
  if {$old_pins ne $new_pins
      || ($old_master ne $new_master && [master_shapes $old_master] ne [master_shapes $new_master])} {
    dict set changed $name 1
    lappend old_nets {*}[dict values $old_pins]
  } elseif {$old_master ne $new_master} {
    incr swapped
  }
}
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend old_nets {*}[dict values [lindex $state 1]]
  }
}
puts "ECO: [dict size $changed] cells new, resized or reconnected, $swapped changed threshold only"

# Legalize with only the changed cells free
set instances [$block getInsts]
set locked {}
foreach inst $instances {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set locations {}
foreach inst $instances {
  dict set locations [$inst getName] [$inst getLocation]
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name] || [dict get $locations $name] ne [$inst getLocation]} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] 1
      }
    }
  }
}
foreach name $old_nets {
  dict set nets $name 1
}
set destroyed 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

# Count the nets to route. The resizer removes the wires of the nets that it
# changes itself, so there can be more than were removed here.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO: wires of $destroyed nets removed here, $unrouted nets to route"

# Route the changed nets
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

proc route_eco {route_args} {
  log_cmd detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    error "ECO: detailed routing ended with $violations violations (see $::env(REPORTS_DIR)/eco_route_drc.rpt)"
  }
}
route_eco $route_args

# Repair antennas that the new wires break
set rounds 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0} {
  if {$rounds >= $::env(ECO_ANTENNA_ROUNDS)} {
    error "ECO: antenna violations left after $rounds rounds (see $::env(REPORTS_DIR)/eco_antennas.log)"
  }
  repair_antennas
  route_eco $route_args
  incr rounds
}
# Every net with two or more connections has a wire. OpenROAD's own
# design_is_routed stopped the stage on lane-route-2 without naming a net;
# this check names them.
set unrouted_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted_nets [$net getName]
  }
}
if {[llength $unrouted_nets] > 0} {
  error "ECO: [llength $unrouted_nets] nets have no wire after routing: [lrange $unrouted_nets 0 9]"
}

# Fill and connect supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
log_cmd global_connect

# Write the database of the new variant before extraction, which drops the
# router's patches: written after it, the top's ECO layout (top-eco-1) broke
# the minimum area rule on 16,340 M2 shapes, with V1 enclosure and corner
# spacing errors beside them, at sign-off (top-signoff-5)
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO: wrote $::env(RESULTS_DIR)/6_1_fill.odb"

# Extract the new layout and report timing after; the stage fails on
# negative slack, after the database is written
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco.spef
log_cmd write_spef $spef
read_corner_parasitics slow $spef
read_corner_parasitics fast $spef
report_eco_timing after
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner slow -group_path_count 5 -format end -digits 1

# Stop on negative slack unless it is allowed
set negative {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check min_max} {setup max hold min} {
    set slack [sta::worst_slack_scene $scene $min_max]
    if {$slack < 0} {
      lappend negative "$check [sta::format_time $slack 1] ps at $corner"
    }
  }
}
if {[llength $negative] > 0} {
  if {!$::env(ECO_ALLOW_NEGATIVE)} {
    error "ECO: negative slack left: [join $negative {, }]"
  }
  puts "ECO: negative slack left and allowed by ECO_ALLOW_NEGATIVE: [join $negative {, }]"
}

