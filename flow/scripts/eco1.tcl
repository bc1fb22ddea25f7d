# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/util.tcl

# Check the inputs
set step [expr {[info exists ::env(ECO1_STEP)] ? $::env(ECO1_STEP) : ""}]
if {$step ni {edit repair route}} {
  error "ECO1: ECO1_STEP must be edit, repair or route, not '$step'"
}
foreach name {ECO1_ODB ECO1_OUT ECO1_SDC ECO1_RECORD SIGNOFF_MODE} {
  if {![env_var_exists_and_non_empty $name]} {
    error "ECO1: $name is not set"
  }
}
foreach name {ECO1_ODB ECO1_SDC} {
  if {![file readable $::env($name)]} {
    error "ECO1: $name names no readable file: $::env($name)"
  }
}
set record $::env(ECO1_RECORD)
file mkdir $record
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
if {$corners ne "slow fast"} {
  error "ECO1: CORNERS must be 'slow fast', not '$corners'"
}

set_thread_count $::env(NUM_CORES)

# Read both corners' libraries, the database and the constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO1_ODB)
if {![env_var_exists_and_non_empty DONT_USE_CELLS]} {
  error "ECO1: DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO1_SDC)
puts "ECO1: step $step in mode $::env(SIGNOFF_MODE), [llength [$block getInsts]] instances in $::env(ECO1_ODB)"

# Read a list file of the record, one entry a line
proc read_list {path} {
  if {![file readable $path]} {
    error "ECO1: no list $path; run the earlier steps first"
  }
  set file [open $path]
  set entries [split [string trim [read $file]] "\n"]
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

# Report the changed endpoints' slack at both corners
proc report_changed {label names} {
  set pins {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "ECO1: no pin $name"
    }
    lappend pins $pin
  }
  set worst {}
  foreach corner {slow fast} {
    foreach {check min_max} {setup max hold min} {
      set paths [find_timing_paths -to $pins -path_delay $min_max -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        error "ECO1: no $check path reaches the changed endpoints at $corner"
      }
      set slack 1e30
      set where ""
      foreach path $paths {
        if {[get_property $path slack] < $slack} {
          set slack [get_property $path slack]
          set where [get_full_name [get_property $path endpoint]]
        }
      }
      dict set worst $corner $check $slack
      puts [format "ECO1 %s: %s %-5s WNS %8.1f ps at %s" $label $corner $check $slack $where]
    }
  }
  return $worst
}

if {$step eq "edit"} {
  foreach name {ECO1_PLAN ECO1_WINDOW} {
    if {![env_var_exists_and_non_empty $name]} {
      error "ECO1: $name is not set"
    }
  }
  source $::env(ECO1_PLAN)

  # Record the start cells, their places and each net's pin count
  set start {}
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [$inst getLocation]
  }
  set start_pins {}
  foreach net [$block getNets] {
    dict set start_pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }

  # Note the worst slack through each shared net's driver before the change
  log_cmd estimate_parasitics -placement
  set shared {}
  foreach entry $eco_connections {
    lassign $entry inst_name pin_name kind a b
    if {$kind eq "pin"} {
      set source [$block findInst $a]
      if {$source eq "NULL" || [$source findITerm $b] eq "NULL"} {
        error "ECO1: cone input $a/$b is not in the database"
      }
      set net [[$source findITerm $b] getNet]
      set driver "$a/$b"
    } elseif {$kind eq "port"} {
      set net [[$block findBTerm $a] getNet]
      set driver $a
    } else {
      continue
    }
    if {$net eq "NULL" || [dict exists $shared [$net getName]]} {
      continue
    }
    set pin [sta::find_pin $driver]
    if {$pin eq "" || $pin eq "NULL"} {
      error "ECO1: no timing pin $driver"
    }
    dict set shared [$net getName] [list $driver [get_property $pin slack_max] [get_property $pin slack_min]]
  }

  # Find the endpoints and the logic that drives them now
  # The walk goes back from each endpoint's input through logic cells, as
  # far as registers, macros, ports and tie cells.
  set endpoint_terms {}
  foreach entry $eco_endpoints {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "ECO1: endpoint register $inst_name is not in the database"
    }
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "ECO1: endpoint $inst_name/$pin_name has no net"
    }
    lappend endpoint_terms $term
  }

  proc is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![$master isSequential] && ![string match TIE* [$master getName]]}
  }

  set old_cone {}
  set stack {}
  foreach term $endpoint_terms {
    lappend stack [$term getNet]
  }
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![is_logic $inst] || [dict exists $old_cone [$inst getName]]} {
        continue
      }
      dict set old_cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  puts "ECO1: [dict size $old_cone] logic cells drive the [llength $endpoint_terms] endpoints now"

  # Nets whose connections change lose their wires
  set touched {}
  proc touch {net} {
    upvar touched touched
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }

  # Make the new cells and nets
  set new_cells {}
  foreach entry $eco_cells {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "ECO1: no master $master_name for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "ECO1: $name is already in the database"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
  }

  proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }

  # Connect them: new nets, register outputs, ports and tie cells
  set ties {}
  foreach entry $eco_connections {
    lassign $entry inst_name pin_name kind a b
    set term [[$block findInst $inst_name] findITerm $pin_name]
    if {$term eq "NULL"} {
      error "ECO1: $inst_name has no pin $pin_name"
    }
    switch $kind {
      net {
        set net [eco_net $a]
      }
      pin {
        set source [$block findInst $a]
        if {$source eq "NULL" || [$source findITerm $b] eq "NULL" || [[$source findITerm $b] getNet] eq "NULL"} {
          error "ECO1: cone input $a/$b is not connected in the database"
        }
        set net [[$source findITerm $b] getNet]
        touch $net
      }
      port {
        set bterm [$block findBTerm $a]
        if {$bterm eq "NULL"} {
          error "ECO1: no port $a"
        }
        set net [$bterm getNet]
        touch $net
      }
      const {
        if {![dict exists $ties $a]} {
          set cell [dict get {0 TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R} $a]
          set tie [odb::dbInst_create $block [$db findMaster $cell] eco1_tie_$a]
          lappend new_cells $tie
          set net [eco_net eco1_tie_net_$a]
          [$tie findITerm [dict get {0 L 1 H} $a]] connect $net
          dict set ties $a $net
        }
        set net [dict get $ties $a]
      }
      default {
        error "ECO1: connection kind $kind not understood"
      }
    }
    $term connect $net
  }

  # Move the endpoints to their new logic
  foreach entry $eco_endpoints term $endpoint_terms {
    lassign $entry inst_name pin_name kind a b
    if {$kind ne "net"} {
      error "ECO1: endpoint $inst_name/$pin_name is driven by $kind; only new logic is handled"
    }
    touch [$term getNet]
    $term disconnect
    $term connect [eco_net $a]
  }

  # Remove the old logic that drives nothing now, from the endpoints back
  proc drives_something {inst} {
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set net [$term getNet]
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 1
        }
      }
    }
    return 0
  }

  set removed {}
  set removed_area 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [dict keys $old_cone] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [drives_something $inst]} {
        continue
      }
      foreach term [$inst getITerms] {
        touch [$term getNet]
      }
      set master [$inst getMaster]
      set removed_area [expr {$removed_area + [$master getWidth] * [$master getHeight]}]
      lappend removed $name
      odb::dbInst_destroy $inst
      set changed 1
    }
  }
  puts "ECO1: [llength $removed] cells removed, [llength $new_cells] cells added"

  # Remove the wires of every touched net, and nets left with no pin
  set stale_nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      lappend stale_nets $name
      odb::dbNet_destroy $net
    }
  }
  puts "ECO1: wires of [dict size $touched] nets removed, [llength $stale_nets] empty nets deleted"

  # Place each new cell at the mean of its neighbours
  # Cells with placed neighbours start there; the others take the mean of
  # their new neighbours, over a few passes.
  proc neighbours {inst} {
    set result {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend result [$other getInst]
        }
      }
    }
    return $result
  }

  set target {}
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[lsearch -exact $new_cells $other] < 0} {
        lassign [$other getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set target $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] 1]
    }
  }
  if {[dict size $target] == 0} {
    error "ECO1: no new cell has a placed neighbour"
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_cells {
      if {[dict exists $target $inst] && [lindex [dict get $target $inst] 2]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach other [neighbours $inst] {
        if {[dict exists $target $other]} {
          lassign [dict get $target $other] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count > 0} {
        dict set target $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] 0]
      }
    }
  }
  set needed 0
  foreach inst $new_cells {
    if {![dict exists $target $inst]} {
      error "ECO1: [$inst getName] has no path to a placed cell"
    }
    lassign [dict get $target $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    set needed [expr {$needed + [$master getWidth] * [$master getHeight]}]
  }

  # Free a window of fill cells around the endpoint registers
  # The window grows until the fill inside it and the removed logic leave
  # three times the new cells' area, room for the repair's buffers too, and
  # every new cell starts inside it.
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach term $endpoint_terms {
    set box [[$term getInst] getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set margin [ord::microns_to_dbu $::env(ECO1_WINDOW)]
  while {1} {
    set fill {}
    set free $removed_area
    foreach inst [$block getInsts] {
      if {![string match FILLER_* [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] >= $x_min - $margin && [$box xMax] <= $x_max + $margin
          && [$box yMin] >= $y_min - $margin && [$box yMax] <= $y_max + $margin} {
        lappend fill $inst
        set free [expr {$free + [$box getDX] * [$box getDY]}]
      }
    }
    if {$free >= 3 * $needed} {
      break
    }
    set margin [expr {$margin + [ord::microns_to_dbu 1.0]}]
  }
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, $x_min - $margin), $x_max + $margin - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, $y_min - $margin), $y_max + $margin - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
  }
  set fill_names {}
  foreach inst $fill {
    lappend fill_names [$inst getName]
    odb::dbInst_destroy $inst
  }
  puts [format "ECO1: %d fill cells removed in a window %.1f um around the endpoint registers, %.1f by %.1f um" \
    [llength $fill] [ord::dbu_to_microns $margin] [ord::dbu_to_microns [expr {$x_max - $x_min + 2 * $margin}]] \
    [ord::dbu_to_microns [expr {$y_max - $y_min + 2 * $margin}]]]

  # Isolate the new branch of each shared net whose unchanged paths are short
  # A buffer at the net's existing pin nearest the new loads drives them, so
  # that the shared net keeps nearly its load and its route. Only setup
  # decides: a new load can only delay the net, which does not cost hold.
  set isolation_master [$db findMaster $::env(ECO1_ISOLATION_CELL)]
  if {$isolation_master eq "NULL"} {
    error "ECO1: no master $::env(ECO1_ISOLATION_CELL)"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $::env(ECO1_ISOLATION_CELL)]} {
      error "ECO1: the isolation cell $::env(ECO1_ISOLATION_CELL) is in DONT_USE_CELLS"
    }
  }
  set isolation_lines {}
  set isolated 0
  foreach name [lsort [dict keys $shared]] {
    lassign [dict get $shared $name] driver setup hold
    set net [$block findNet $name]
    set loads {}
    set others {}
    foreach term [$net getITerms] {
      if {[lsearch -exact $new_cells [$term getInst]] >= 0} {
        lappend loads $term
      } else {
        lappend others [[$term getInst] getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend others [$bterm getBBox]
    }
    set action kept
    if {$setup < $::env(ECO1_ISOLATE_BELOW) && [llength $loads] > 0} {
      set action isolated

      # Find the existing pin nearest the new loads
      set sum_x 0
      set sum_y 0
      foreach term $loads {
        set box [[$term getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      }
      set load_x [expr {$sum_x / [llength $loads]}]
      set load_y [expr {$sum_y / [llength $loads]}]
      set best 1e12
      foreach box $others {
        set box_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set distance [expr {abs($box_x - $load_x) + abs(([$box yMin] + [$box yMax]) / 2 - $load_y)}]
        if {$distance < $best} {
          set best $distance
          set x $box_x
          set y [$box yMin]
        }
      }

      # Hang the new loads on a buffer there
      set buffer [odb::dbInst_create $block $isolation_master eco1_isolate_$isolated]
      set branch [eco_net eco1_isolate_net_$isolated]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      foreach term $loads {
        $term disconnect
        $term connect $branch
      }
      $buffer setLocation [expr {$x - [$isolation_master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      lappend new_cells $buffer
      incr isolated

      # Free fill around it for the legalizer
      set area [expr {[$isolation_master getWidth] * [$isolation_master getHeight]}]
      set reach [ord::microns_to_dbu 1.0]
      while {1} {
        set near {}
        set free 0
        foreach inst [$block getInsts] {
          if {![string match FILLER_* [$inst getName]]} {
            continue
          }
          set box [$inst getBBox]
          if {abs(([$box xMin] + [$box xMax]) / 2 - $x) <= $reach && abs([$box yMin] - $y) <= [$box getDY]} {
            lappend near $inst
            set free [expr {$free + [$box getDX] * [$box getDY]}]
          }
        }
        if {$free >= 4 * $area || $reach >= [ord::microns_to_dbu 10.0]} {
          break
        }
        set reach [expr {$reach + [ord::microns_to_dbu 1.0]}]
      }
      if {$free < 2 * $area} {
        error "ECO1: no room for the isolation buffer of $name near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
      }
      foreach inst $near {
        lappend fill_names [$inst getName]
        odb::dbInst_destroy $inst
      }
      puts [format "ECO1: %s isolated from %d new loads by [$buffer getName] at (%.2f, %.2f), %.1f um from their mean" \
        $name [llength $loads] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $best]]
    }
    lappend isolation_lines [format "%s %s %s %.1f %.1f %d %s" $name $driver \
      [dict get $start_pins $name] $setup $hold [llength $loads] $action]
  }
  puts "ECO1: $isolated of [dict size $shared] shared nets isolated"

  # Legalize with only the new cells free
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Check that no start cell moved
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "ECO1: [llength $moved] start cells moved: [lrange $moved 0 9]"
  }

  # Record the change for the later steps and the sign-off configuration
  set new_names {}
  foreach inst $new_cells {
    lappend new_names [$inst getName]
  }
  set endpoint_names {}
  foreach entry $eco_endpoints {
    lappend endpoint_names "[lindex $entry 0]/[lindex $entry 1]"
  }
  write_list $record/added.txt $new_names
  write_list $record/removed_logic.txt [lsort $removed]
  write_list $record/removed_fill.txt [lsort $fill_names]
  write_list $record/touched_nets.txt [lsort [dict keys $touched]]
  write_list $record/isolation.txt $isolation_lines

  # List the start's nets whose loads change, for the comparison with the start
  set shared_nets {}
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [dict exists $start_pins $name]} {
      lappend shared_nets $name
    }
  }
  write_list $record/shared_nets.txt $shared_nets
  write_list $record/endpoints.txt $endpoint_names
}

if {$step in {edit repair}} {
  # Repair the changed paths with placement parasitics
  # Only the new cells and the nets that reach them may change: every
  # other cell and net is held with the database's dont-touch flag, which
  # is cleared again before the database is written.
  set added [read_list $record/added.txt]
  set endpoints [read_list $record/endpoints.txt]
  if {$step eq "repair"} {
    foreach name [read_list $record/repair_added_func.txt] {
      if {$name ne ""} {
        lappend added $name
      }
    }
  }
  log_cmd estimate_parasitics -placement
  set setup_margin $::env(ECO1_SETUP_MARGIN)
  set hold_margin $::env(ECO1_HOLD_MARGIN)
  set before [report_changed "$::env(SIGNOFF_MODE) before repair" $endpoints]
  set setup_short 0
  set hold_short 0
  foreach corner {slow fast} {
    if {[dict get $before $corner setup] < $setup_margin} {
      set setup_short 1
    }
    if {[dict get $before $corner hold] < $hold_margin} {
      set hold_short 1
    }
  }

  # Run only the repair that the changed paths need: a setup repair with
  # placement parasitics also finds misses on unchanged paths, and buffers
  # nets that they share with the new cells
  set repair_added {}
  if {$setup_short || $hold_short} {
    set free_nets {}
    foreach name $added {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO1: added cell $name is not in the database"
      }
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
          dict set free_nets [[$term getNet] getName] 1
        }
      }
    }
    set held {}
    foreach inst [$block getInsts] {
      if {![$inst isDoNotTouch] && [lsearch -exact $added [$inst getName]] < 0} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    foreach net [$block getNets] {
      if {![$net isDoNotTouch] && ![dict exists $free_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    set instances_before {}
    foreach inst [$block getInsts] {
      dict set instances_before [$inst getName] 1
    }
    if {$setup_short} {
      log_cmd repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    }
    if {$hold_short} {
      log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
    }
    foreach inst [$block getInsts] {
      if {![dict exists $instances_before [$inst getName]]} {
        lappend repair_added [$inst getName]
      }
    }
    foreach object $held {
      $object setDoNotTouch 0
    }
  }
  set after [report_changed "$::env(SIGNOFF_MODE) after repair" $endpoints]
  puts "ECO1: repair added [llength $repair_added] cells"
  write_list $record/repair_added_$::env(SIGNOFF_MODE).txt $repair_added
  write_list $record/repair_$::env(SIGNOFF_MODE).txt [list "before $before" "after $after"]

  # Legalize the repair's new cells with the rest held
  if {[llength $repair_added] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $repair_added [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    log_cmd detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
  }

  # Stop where a changed path still misses its margin
  set short {}
  foreach corner {slow fast} {
    if {[dict get $after $corner setup] < $setup_margin} {
      lappend short "setup at $corner"
    }
    if {[dict get $after $corner hold] < 0} {
      lappend short "hold at $corner"
    }
  }
  if {[llength $short] > 0} {
    error "ECO1: changed paths still short in $::env(SIGNOFF_MODE) mode: [join $short {, }]"
  }
  log_cmd write_db $::env(ECO1_OUT)
  puts "ECO1: wrote $::env(ECO1_OUT)"
}

if {$step eq "route"} {
  foreach name {ECO1_START} {
    if {![env_var_exists_and_non_empty $name] || ![file readable $::env($name)]} {
      error "ECO1: $name names no readable database"
    }
  }
  set added [read_list $record/added.txt]
  foreach mode {func shift} {
    foreach name [read_list $record/repair_added_$mode.txt] {
      if {$name ne ""} {
        lappend added $name
      }
    }
  }

  # Mark the changed nets for the incremental global route
  # The earlier steps ran in sessions of their own, so the router has not
  # seen their changes. Each changed net is made again under its own name
  # inside the incremental window, which gives it new guides: connecting
  # its pins again was not enough for nets that the router had never seen.
  log_cmd global_route -start_incremental
  set nets {}
  foreach name [read_list $record/touched_nets.txt] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO1: added cell $name is not in the database"
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set type [$net getSigType]
    set copy [odb::dbNet_create $block ${name}_eco1_copy]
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
  }
  puts "ECO1: [dict size $nets] nets to route"
  write_list $record/rerouted_nets.txt [lsort [dict keys $nets]]
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

  # Route them in detail
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1]
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  log_cmd detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    error "ECO1: detailed routing ended with $violations violations (see $::env(REPORTS_DIR)/eco1_route_drc.rpt)"
  }
  if {[check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log] > 0} {
    error "ECO1: antenna violations after routing (see $::env(REPORTS_DIR)/eco1_antennas.log)"
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "ECO1: [llength $unrouted] nets have no wire after routing: [lrange $unrouted 0 9]"
  }

  # Fill the gaps and connect supplies
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  log_cmd global_connect

  # Compare every cell with the start database
  # No start cell may move. Cells that are gone must be the removed logic
  # and fill, and the fill that is new must stand where fill was taken out.
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(ECO1_START)
  set start_block [[$start_db getChip] getBlock]
  set moved {}
  set gone {}
  foreach inst [$start_block getInsts] {
    set now [$block findInst [$inst getName]]
    if {$now eq "NULL"} {
      lappend gone [$inst getName]
    } elseif {[$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
      lappend moved [$inst getName]
    }
  }
  set new {}
  foreach inst [$block getInsts] {
    if {[$start_block findInst [$inst getName]] eq "NULL"} {
      lappend new [$inst getName]
    }
  }
  odb::dbDatabase_destroy $start_db
  set expected [concat [read_list $record/removed_logic.txt] [read_list $record/removed_fill.txt]]
  set unexpected {}
  foreach name $gone {
    if {[lsearch -exact $expected $name] < 0} {
      lappend unexpected $name
    }
  }
  puts "ECO1: against the start: [llength $moved] cells moved, [llength $gone] removed, [llength $new] added"
  write_list $record/moved.txt $moved
  write_list $record/gone.txt [lsort $gone]
  write_list $record/new.txt [lsort $new]
  if {[llength $moved] > 0 || [llength $unexpected] > 0} {
    error "ECO1: start cells moved ([lrange $moved 0 4]) or removed unexpectedly ([lrange $unexpected 0 4])"
  }

  # Write the database before extraction, which drops the router's patches
  log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
  log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  puts "ECO1: wrote $::env(RESULTS_DIR)/6_1_fill.odb"

  # Extract and report the changed paths after routing
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco1.spef
  log_cmd write_spef $spef
  log_cmd read_spef -corner slow $spef
  log_cmd read_spef -corner fast $spef
  set endpoints [read_list $record/endpoints.txt]
  set routed [report_changed "$::env(SIGNOFF_MODE) after routing" $endpoints]
  write_list $record/routed_$::env(SIGNOFF_MODE).txt [list "routed $routed"]
  foreach corner {slow fast} {
    foreach check {setup hold} {
      if {[dict get $routed $corner $check] < 0} {
        error "ECO1: negative $check slack at $corner on a changed path after routing"
      }
    }
  }
}
