# Setup slack by path class

# Read in openroad: CLASS_LEVEL is fpi_lane or peregrine_fpi, CLASS_ODB the
# database, CLASS_SDC the constraints, CLASS_LIB_FILES the libraries of one
# corner and CLASS_OUT the table to write. The constraints take the core
# period from CORE_PERIOD_PS and the mode from SIGNOFF_MODE. CLASS_TREE = 1
# reads the constraints with the built tree; CLASS_SPEF names a parasitics
# file, else placement parasitics are estimated. CLASS_PATHS, where set, gets
# the worst path of each class in full. CLASS_ONLY, where set, is a regular
# expression that picks the classes to time by name. On the top's database
# after the clock tree (CLASS_TREE = 1), the first class had not been timed
# after 30 minutes (run study-1228-1), nor on the routed top with sign-off's
# database and SPEF after 15 minutes, until the full update below was added.

proc stop {message} {
  puts "timing_classes: FAIL $message"
  exit 1
}

foreach name {CLASS_LEVEL CLASS_ODB CLASS_SDC CLASS_LIB_FILES CLASS_OUT PLATFORM_DIR SIGNOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {CLASS_ODB CLASS_SDC} {
  if {![file readable $::env($name)]} {
    stop "$name names no readable file: $::env($name)"
  }
}

# Read the design
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CLASS_LIB_FILES) {
  if {![file readable $lib]} {
    stop "no library $lib"
  }
  read_liberty $lib
}
read_db $::env(CLASS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built [expr {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE) == 1}]
read_sdc $::env(CLASS_SDC)
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}
puts "timing_classes: $::env(CLASS_LEVEL), mode $::env(SIGNOFF_MODE), clk_core [get_property [get_clocks clk_core] period] ps"
# Time the whole design first: on the top's database with the tree, a
# filtered search from a fresh session did not end, and returns at once after
# a full update (scripts/top_read_paths.tcl)
report_worst_slack -max -digits 1

# Name the classes
proc inner_pins {args} {
  set found [get_pins -quiet $args]
  if {[llength $found] == 0} {
    stop "no pin matches $args"
  }
  return $found
}
proc cells_named {pattern} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] == 0} {
    stop "no cell matches $pattern"
  }
  return $found
}
set registers [all_registers]
set inputs {}
foreach port [all_inputs] {
  if {![string match clk_* [get_full_name $port]]} {
    lappend inputs $port
  }
}
set classes {}
if {$::env(CLASS_LEVEL) eq "fpi_lane"} {
  lappend classes \
    [list "port inputs to registers" [list -from $inputs]] \
    [list "registers to port outputs" [list -to [all_outputs]]] \
    [list "bank select into the products" [list -from [cells_named bank_sel_q*] -to $registers]] \
    [list "coefficient banks (half) into the products" [list -from [cells_named u_bank*] -to $registers]] \
    [list "trim taps into the trim products" [list -from [cells_named trim_coef_q*] -to $registers]] \
    [list "register to register, core" [list -from [all_registers -clock clk_core] -to [all_registers -clock clk_core]]] \
    [list "register to register, half" [list -from [all_registers -clock clk_half] -to [all_registers -clock clk_half]]]
} else {
  set srams [cells_named u_latency_buffer.u_sram_*]
  lappend classes \
    [list "exchange, lane to copy register or lane" [list -through [inner_pins u_lane_*/br_out*]]] \
    [list "exchange, copy register to lane" [list -from [cells_named u_exchange.*] -through [inner_pins u_lane_*/nbr_in*]]] \
    [list "window to lanes" [list -from [cells_named u_gearbox.window*] -through [inner_pins u_lane_*/smp_win*]]] \
    [list "bank select to lanes" [list -through [inner_pins u_lane_*/bank_sel]]] \
    [list "lane outputs to the DAC row" [list -through [inner_pins u_lane_*/dac_out*]]] \
    [list "half ports of the lanes" [list -through [inner_pins u_lane_*/coef_* u_lane_*/trim_coef*]]] \
    [list "half reset to the lanes" [list -through [inner_pins u_lane_*/rst_half_n]]] \
    [list "buffer read data, SRAM to gearbox" [list -from $srams -to [cells_named u_gearbox.slice_q*]]] \
    [list "buffer read select to gearbox" [list -from [cells_named u_latency_buffer.u_read.read_select*] -to [cells_named u_gearbox.slice_q*]]] \
    [list "quarter to core" [list -from [all_registers -clock clk_quarter] -to [all_registers -clock clk_core]]] \
    [list "half to core" [list -from [all_registers -clock clk_half] -to [all_registers -clock clk_core]]] \
    [list "core to half" [list -from [all_registers -clock clk_core] -to [all_registers -clock clk_half]]] \
    [list "core to quarter" [list -from [all_registers -clock clk_core] -to [all_registers -clock clk_quarter]]] \
    [list "half to quarter" [list -from [all_registers -clock clk_half] -to [all_registers -clock clk_quarter]]] \
    [list "quarter to half" [list -from [all_registers -clock clk_quarter] -to [all_registers -clock clk_half]]] \
    [list "DAC pins" [list -to [get_ports {dac_data* dac_sync}]]] \
    [list "skew-error input" [list -from [get_ports dac_skew_err*]]] \
    [list "register port inputs" [list -from [get_ports {ctrl_req ctrl_we ctrl_addr* ctrl_wdata*}]]] \
    [list "register port outputs" [list -to [get_ports {ctrl_ack ctrl_rdata*}]]] \
    [list "PCS input" [list -from [get_ports {pcs_data* pcs_valid pcs_sof}]]] \
    [list "scan outputs in this mode" [list -to [get_ports scan_out*]]] \
    [list "registers and lanes, core" [list -from [all_registers -clock clk_core] -to [all_registers -clock clk_core]]] \
    [list "register to register, PCS" [list -from [all_registers -clock clk_pcs] -to [all_registers -clock clk_pcs]]]
}

# Time each class
set out [open $::env(CLASS_OUT) w]
puts $out "class\tslack_ps\tendpoints_below_0\tstartpoint\tendpoint"
set paths_out ""
if {[info exists ::env(CLASS_PATHS)] && $::env(CLASS_PATHS) ne ""} {
  set paths_out $::env(CLASS_PATHS)
  set channel [open $paths_out w]
  close $channel
}
set only ""
if {[info exists ::env(CLASS_ONLY)]} {
  set only $::env(CLASS_ONLY)
}
set timed 0
foreach class $classes {
  lassign $class name arguments
  if {$only ne "" && ![regexp -- $only $name]} {
    continue
  }
  incr timed
  set worst [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    puts $out "$name\tnone\t0\t-\t-"
    puts [format "timing_classes: %-46s no path" $name]
    continue
  }
  set path [lindex $worst 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set failing [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  puts $out [format "%s\t%.1f\t%d\t%s\t%s" $name $slack [llength $failing] $start $end]
  puts [format "timing_classes: %-46s %8.1f ps  %5d below 0  %s -> %s" $name $slack [llength $failing] $start $end]
  if {$paths_out ne ""} {
    set channel [open $paths_out a]
    puts $channel "Class: $name"
    close $channel
    report_checks {*}$arguments -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
      -digits 1 >> $paths_out
  }
}
close $out
if {$timed == 0} {
  stop "CLASS_ONLY matches no class: $only"
}
puts "timing_classes: wrote $::env(CLASS_OUT)"
