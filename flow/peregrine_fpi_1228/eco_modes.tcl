# Hold ECO of the grade's top, one mode a session

source $::env(SCRIPTS_DIR)/util.tcl

# Check the inputs
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$step ni {repair route check}} {
  error "ECO: ECO_STEP must be repair, route or check, not '$step'"
}
foreach name {ECO_ODB ECO_SDC ECO_SPEF ECO_START ECO_RECORD ECO_CORNER ECO_SETUP_MARGIN ECO_HOLD_MARGIN
              ECO_SLEW_MARGIN ECO_HOLD_CELL ECO_ANTENNA_ROUNDS SIGNOFF_MODE DONT_USE_CELLS RCX_RULES FILL_CELLS} {
  if {![env_var_exists_and_non_empty $name]} {
    error "ECO: $name is not set"
  }
}
foreach name {ECO_ODB ECO_SDC ECO_SPEF ECO_START RCX_RULES} {
  if {![file readable $::env($name)]} {
    error "ECO: $name names no readable file: $::env($name)"
  }
}
# One corner a session: with both loaded, the divided clocks take the slow
# latency up to their divider at the fast corner too, and the base top then
# read func hold at -50.2 ps at FF, where sign-off read -1.7 ps.
set corner $::env(ECO_CORNER)
if {$corner ni {slow fast}} {
  error "ECO: ECO_CORNER must be slow or fast, not '$corner'"
}
set libs_name [string toupper $corner]_LIB_FILES
if {![env_var_exists_and_non_empty $libs_name]} {
  error "ECO: $libs_name must list the $corner corner's libraries"
}
# Sign-off holds scan_en at 0 in func mode; the flow's free scan_en would time
# shift paths against the divided clocks here.
if {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)} {
  error "ECO: FLOW_SCAN_FREE must be 0, as at sign-off"
}
if {$step eq "repair" && ![env_var_exists_and_non_empty ECO_OUT]} {
  error "ECO: ECO_OUT is not set"
}
set mode $::env(SIGNOFF_MODE)
set record $::env(ECO_RECORD)
file mkdir $record
set_thread_count $::env(NUM_CORES)

# Read the corner, the database and the mode's constraints
define_corners $corner
foreach lib $::env($libs_name) {
  log_cmd read_liberty -corner $corner $lib
}
log_cmd read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists FASTROUTE_TCL
set block [ord::get_db_block]
set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC)
puts "ECO: step $step in mode $mode at the $corner corner, [llength [$block getInsts]] instances in $::env(ECO_ODB)"

proc read_list {path} {
  if {![file readable $path]} {
    error "ECO: no list $path; run the earlier steps first"
  }
  set file [open $path]
  set entries [lsearch -all -inline -not -exact [split [read $file] "\n"] ""]
  close $file
  return $entries
}

proc write_list {path entries} {
  set file [open $path w]
  foreach entry $entries {
    puts $file $entry
  }
  close $file
}

# Read the parasitics
# Every net that has a wire must be in the SPEF, so that a SPEF of another
# layout stops the step. Nets that an earlier step changed have no wire.
proc read_parasitics {spef} {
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
  log_cmd read_spef $spef
  puts "ECO: $spef read, [dict size $spef_nets] nets"
}

# Report the session's slack
proc report_mode {label} {
  global mode corner
  set scene [sta::find_scene $corner]
  puts [format "ECO %s %s %s: setup WNS %7s TNS %8s ps, hold WNS %7s TNS %8s ps" $mode $corner $label \
    [sta::format_time [sta::worst_slack_scene $scene max] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
    [sta::format_time [sta::worst_slack_scene $scene min] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
  puts "ECO $mode $corner $label: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints violated"
}

# Worst path of a search as slack, startpoint and endpoint
# A path is read at once, since the next search frees it.
proc worst_path {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    return ""
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Report the skew-error inputs and the skew loop's paths
# The loop's registers are found by their hierarchical prefix, and the
# skew-error endpoints as those reached from the dac_skew_err ports.
proc report_skew_loop {label} {
  global mode corner
  set clocks {}
  foreach pin [all_registers -clock_pins] {
    if {[string match u_skew_loop.* [get_full_name $pin]]} {
      lappend clocks $pin
    }
  }
  set data {}
  foreach pin [all_registers -data_pins] {
    if {[string match u_skew_loop.* [get_full_name $pin]]} {
      lappend data $pin
    }
  }
  if {[llength $clocks] == 0 || [llength $data] == 0} {
    error "ECO: no register of u_skew_loop"
  }
  set inputs [get_ports dac_skew_err*]
  foreach {name search} [list "setup into u_skew_loop" [list -to $data -path_delay max] \
                           "setup from u_skew_loop" [list -from $clocks -path_delay max] \
                           "hold into u_skew_loop" [list -to $data -path_delay min] \
                           "setup from dac_skew_err" [list -from $inputs -path_delay max] \
                           "hold from dac_skew_err" [list -from $inputs -path_delay min]] {
    set worst [worst_path {*}$search]
    if {$worst eq ""} {
      error "ECO: no path for $name"
    }
    lassign $worst slack from to
    puts [format "ECO %s %s %s: %-24s %8.1f ps, %s to %s" $mode $corner $label $name $slack $from $to]
  }
  set short {}
  foreach path [find_timing_paths -from $inputs -path_delay min \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
    lappend short [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  puts "ECO $mode $corner $label: [llength $short] skew-error endpoints under $::env(ECO_HOLD_MARGIN) ps of hold: [join $short {, }]"
}

# Match a master against DONT_USE_CELLS
proc barred {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Worst slew over the pins of a net
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    foreach rise_fall {rise fall} {
      set slew [get_property $pin slew_max_$rise_fall]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Pins whose slew exceeds the given fraction of their limit
proc slew_pins_over {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> name limit slew]} {
      continue
    }
    # Skip the lanes' and SRAMs' pins, whose views set no slew limit of their own
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] eq "BLOCK"} {
      continue
    }
    lappend pins $name
  }
  return $pins
}

# Size up the buffer or inverter that drives each net with a pin over the
# fraction of its slew limit, one drive step at a time, until the net meets it
# The kit's libraries give every pin a max_transition of 320 ps, and the
# constraints set none, so a limit on the design below it is the target.
proc size_slew_drivers {fraction} {
  set limit_ps 320.0
  set target [expr {$limit_ps * $fraction}]
  set_max_transition $target [current_design]
  set pins [slew_pins_over]
  set nets {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  puts "ECO: [llength $pins] pins over [format %.1f $target] ps of slew, on [dict size $nets] nets"
  set drives {
    BUF {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  foreach net_name [dict keys $nets] {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "ECO: net $net_name over the slew target has [llength $driver] drivers"
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regexp {^((BUF|INV)x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size kind flavor]} {
      error "ECO: net $net_name over the slew target is driven by $master, which is no buffer or inverter"
    }
    set steps [dict get $drives $kind]
    set before [net_slew $net]

    # Try a faster threshold of the same size first, which keeps the cell's
    # outline, pins and wires
    set thresholds {ASAP7_75t_R ASAP7_75t_L ASAP7_75t_SL}
    set level [lsearch -exact $thresholds $flavor]
    while {[net_slew $net] > $target && $level >= 0 && $level < [llength $thresholds] - 1} {
      incr level
      set next ${size}_[lindex $thresholds $level]
      if {[barred $next] || [get_lib_cells -quiet */$next] eq ""} {
        continue
      }
      replace_cell $inst [get_lib_cells */$next]
      set flavor [lindex $thresholds $level]
    }

    # Then larger drives of that threshold
    set index [lsearch -exact $steps $size]
    while {[net_slew $net] > $target && $index >= 0 && $index < [llength $steps] - 1} {
      incr index
      set next [lindex $steps $index]_$flavor
      if {[barred $next] || [get_lib_cells -quiet */$next] eq ""} {
        continue
      }
      replace_cell $inst [get_lib_cells */$next]
    }
    puts [format "ECO: %s on %s: %s to %s, worst slew %.1f to %.1f ps" [get_full_name $inst] $net_name \
      $master [get_property $inst ref_name] $before [net_slew $net]]
    if {[net_slew $net] > $target} {
      error "ECO: net $net_name stays over the slew target"
    }
  }
  set_max_transition $limit_ps [current_design]
}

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

# The pins of a net, as instance and pin names
proc net_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend terms [$term getName]
  }
  return [lsort $terms]
}

read_parasitics $::env(ECO_SPEF)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

if {$step eq "repair"} {
  report_mode before
  report_skew_loop before
  report_checks -path_delay min -group_path_count 5 -format end -digits 1

  # Record cells, masters, connections and nets before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
  }
  set net_terms {}
  foreach net [$block getNets] {
    dict set net_terms [$net getName] [net_terms $net]
  }

  # Size up drivers of nets near the slew limit, on the routed extraction
  # repair_design below sees placement estimates only, which left the scan
  # enable's net to 49 gearbox flops at 324.8 ps against 320 ps at sign-off.
  if {$corner eq "slow" && $mode eq "func"} {
    size_slew_drivers [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
  }

  # Repair hold
  # Nets that the resizer changes are estimated from placement until the
  # route step extracts them; its routed source rebuilds a net from detailed
  # wires and stops on nets whose pins it can't reach (eco.tcl, GRT-0703).
  set_dont_use $::env(DONT_USE_CELLS)
  log_cmd remove_fillers
  est::set_parasitics_src placement
  # Repair slew at SS first
  # The rebuilt top's scan enable reached 7 gearbox flops at 324.8 ps against
  # the 320 ps limit after extraction, so drivers are sized or buffered where
  # a pin comes within the margin of its limit.
  if {$corner eq "slow" && $mode eq "func"} {
    log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
    report_check_types -max_slew -max_capacitance -violators
  }
  log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
  report_mode "after repair_timing (estimated)"

  # Put delay cells in front of the endpoints left
  set hold_cell $::env(ECO_HOLD_CELL)
  if {[get_lib_cells -quiet */$hold_cell] eq ""} {
    error "ECO: the delay cell $hold_cell is in no library read"
  }
  if {[barred $hold_cell]} {
    error "ECO: the delay cell $hold_cell is barred by DONT_USE_CELLS"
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
  set delay_cells 0
  foreach name $hold_pins {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set depth 0} {$depth < 3 && [get_property $pin slack_min] < $hold_margin} {incr depth} {
      set hold_before [get_property $pin slack_min]
      set setup_before [get_property $pin slack_max]
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -location $location \
        -buffer_name eco_hold_${mode}_${corner}_$delay_cells -net_name eco_hold_net_${mode}_${corner}_$delay_cells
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
  report_mode "after delay cells (estimated)"
  report_skew_loop "after repair (estimated)"

  # Find the new and resized cells
  # A cell that only changed threshold keeps its outline and pin shapes, and
  # a reconnected one its place, so both stay where they are.
  set free {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict set free $name 1
      continue
    }
    set old_master [lindex [dict get $before $name] 0]
    set new_master [[$inst getMaster] getName]
    if {$old_master ne $new_master && [master_shapes $old_master] ne [master_shapes $new_master]} {
      dict set free $name 1
    } elseif {$old_master ne $new_master} {
      incr swapped
    }
  }
  puts "ECO: [dict size $free] cells new or resized, $swapped changed threshold only"

  # Legalize with only those cells free
  set instances [$block getInsts]
  set locked {}
  foreach inst $instances {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

  # Remove the wires of the nets whose pins changed or moved
  # Only those: a net that keeps its pins keeps its wire and its extraction.
  # Rerouting the output net of every reconnected cell, as eco.tcl does,
  # shortened a skew-error input's long net from 27 ps to 12 ps of wire
  # delay and took 18 ps of the repair's hold back (top-1228-eco-1).
  set moved {}
  foreach inst [$block getInsts] {
    if {[dict get $locations [$inst getName]] ne [$inst getLocation]} {
      dict set moved [$inst getName] 1
    }
  }
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set reroute [expr {![dict exists $net_terms $name] || [dict get $net_terms $name] ne [net_terms $net]}]
    # A resized cell with other pin shapes needs its wires made again, moved
    # or not: a BUFx4f in place of a BUFx3 left its output net open.
    foreach term [$net getITerms] {
      set inst_name [[$term getInst] getName]
      if {[dict exists $moved $inst_name] || [dict exists $free $inst_name]} {
        set reroute 1
      }
    }
    if {$reroute} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend touched $name
    }
  }
  write_list $record/nets_${mode}_$corner.txt [lsort $touched]
  puts "ECO: [llength $touched] nets to route after the $mode repair at the $corner corner"
  log_cmd write_db $::env(ECO_OUT)
  puts "ECO: wrote $::env(ECO_OUT)"
}

if {$step eq "route"} {
  report_mode "before routing (estimated)"

  # Mark the repairs' nets for the incremental global route
  # The repairs ran in sessions of their own, so the router has not seen
  # them. Each net is made again under its own name inside the incremental
  # window, which gives it new guides, as ECO 1's route step does.
  log_cmd global_route -start_incremental
  set names {}
  foreach list [glob -nocomplain $record/nets_*.txt] {
    foreach name [read_list $list] {
      dict set names $name 1
    }
  }
  set remade 0
  foreach name [lsort [dict keys $names]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set type [$net getSigType]
    set copy [odb::dbNet_create $block ${name}_eco_copy]
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $copy
    }
    foreach term [$net getBTerms] {
      $term disconnect
      $term connect $copy
    }
    odb::dbNet_destroy $net
    $copy rename $name
    $copy setSigType $type
    incr remade
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "ECO: $remade nets of the repairs made again, $unrouted nets to route"
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

  # Route them in detail, then repair antennas that the new wires break
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  proc route_eco {route_args} {
    log_cmd detailed_route {*}$route_args
    set violations [drt::detailed_route_num_drvs]
    puts "ECO: detailed routing ended with $violations violations"
    if {$violations > 0} {
      error "ECO: detailed routing ended with $violations violations (see $::env(REPORTS_DIR)/eco_route_drc.rpt)"
    }
  }
  route_eco $route_args
  set rounds 0
  while {[set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]] > 0} {
    puts "ECO: $antennas antenna violations after routing round $rounds"
    if {$rounds >= $::env(ECO_ANTENNA_ROUNDS)} {
      error "ECO: antenna violations left after $rounds rounds (see $::env(REPORTS_DIR)/eco_antennas.log)"
    }
    repair_antennas
    route_eco $route_args
    incr rounds
  }
  puts "ECO: no antenna violation after $rounds repair rounds"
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

  # List the cells against the start, and stop on a barred or moved one
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(ECO_START)
  set start_block [[$start_db getChip] getBlock]
  set fill_patterns [lmap cell $::env(FILL_CELLS) {string cat $cell *}]
  proc is_fill {master patterns} {
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        return 1
      }
    }
    return 0
  }
  set added {}
  set resized {}
  set moved {}
  set removed {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_fill $master $fill_patterns]} {
      continue
    }
    set old [$start_block findInst [$inst getName]]
    if {$old eq "NULL"} {
      lappend added "[$inst getName] $master"
    } else {
      if {[[$old getMaster] getName] ne $master} {
        lappend resized "[$inst getName] [[$old getMaster] getName] $master"
      }
      if {[$old getLocation] ne [$inst getLocation]} {
        lappend moved [$inst getName]
      }
    }
  }
  foreach inst [$start_block getInsts] {
    if {![is_fill [[$inst getMaster] getName] $fill_patterns] && [$block findInst [$inst getName]] eq "NULL"} {
      lappend removed [$inst getName]
    }
  }
  odb::dbDatabase_destroy $start_db
  write_list $record/added.txt [lsort $added]
  write_list $record/resized.txt [lsort $resized]
  set types {}
  foreach entry [concat $added [lmap entry $resized {lrange $entry 0 0}]] {
    dict incr types [lindex $entry end]
  }
  puts "ECO: against the start, [llength $added] cells added, [llength $resized] resized, [llength $removed] removed, [llength $moved] moved"
  dict for {master count} $types {
    puts "ECO: $count $master"
  }
  set barred_cells {}
  foreach entry [concat $added $resized] {
    if {[barred [lindex $entry end]]} {
      lappend barred_cells $entry
    }
  }
  if {[llength $barred_cells] > 0 || [llength $removed] > 0} {
    error "ECO: barred cells ([lrange $barred_cells 0 4]) or removed cells ([lrange $removed 0 4]) against the start"
  }
  puts "ECO: no added or resized cell is barred by DONT_USE_CELLS"

  # Write the database before extraction, which drops the router's patches
  # (eco.tcl, top-signoff-5)
  log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
  log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "ECO: wrote $::env(RESULTS_DIR)/6_1_fill.odb"

  # Extract and read the new layout
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco.spef
  log_cmd write_spef $spef
  read_parasitics $spef
}

# Report timing after routing; the step fails on negative slack
if {$step in {route check}} {
  report_mode after
  report_skew_loop after
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -format end -digits 1
  set negative {}
  set scene [sta::find_scene $corner]
  foreach {check min_max} {setup max hold min} {
    set slack [sta::worst_slack_scene $scene $min_max]
    if {$slack < 0} {
      lappend negative "$check [sta::format_time $slack 1] ps"
    }
  }
  if {[llength $negative] > 0} {
    error "ECO: negative slack left in $mode mode at the $corner corner: [join $negative {, }]"
  }
  puts "ECO: no negative slack in $mode mode at the $corner corner"
}
