# Lane partition constraints

source /opt/signoff/sdc.tcl

# Stop on a port pattern that matches nothing, so that the flow fails where sign-off would.
proc lane_ports {args} {
  set found {}
  foreach pattern $args {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} {
      error "fpi_lane.sdc: no port matches '$pattern'"
    }
    lappend found {*}$matched
  }
  return $found
}

# Mode
if {![info exists ::env(SIGNOFF_MODE)]} {
  error "fpi_lane.sdc: SIGNOFF_MODE is not set (func or shift)"
}
set mode $::env(SIGNOFF_MODE)

# Core period of the speed grade (ps): 887.784 for releases 1.x, or the
# grade's CORE_PERIOD_PS (813.802 for grade 1228)
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set grade_period $::env(CORE_PERIOD_PS)
} else {
  set grade_period 887.784
}

switch -- $mode {
  func {
    set core_period $grade_period
    set half_period [expr {2 * $grade_period}]
  }
  shift {
    set core_period 5000.0
    set half_period 5000.0
  }
  default {
    error "fpi_lane.sdc: unknown mode '$mode'"
  }
}
set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Core clock
create_clock -name clk_core -period $core_period [lane_ports clk_core]
set_clock_uncertainty -setup 25.0 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# Half clock, rising with every second core edge
create_clock -name clk_half -period $half_period [lane_ports clk_half]
set_clock_uncertainty -setup 40.0 [get_clocks clk_half]
set_clock_uncertainty -hold 8.0 [get_clocks clk_half]

if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# The flow leaves scan_en free in functional mode (FLOW_SCAN_FREE), so that its
# tree is buffered and timed and shift paths get hold repair.
set scan_free [expr {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)}]
if {$mode eq "func" && !$scan_free} {
  # Hold scan_en low in functional mode, as the block does, so that the bank
  # clock gates and scan flops are timed on their functional inputs.
  set_case_analysis 0 [lane_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
# The lane's timing views are written without the driving cell, which would
# otherwise be counted into every arc of the model.
if {![info exists ::env(WRITE_VIEWS)] || !$::env(WRITE_VIEWS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# Port groups
set core_inputs [lane_ports smp_win* bank_sel nbr_in* rst_core_n]
set core_outputs [lane_ports br_out* dac_out*]
set half_inputs [lane_ports coef_we coef_bank coef_tap* coef_data* trim_coef*]
# The half reset is captured on clk_half but launched at the top by the core
# clock's release register, so it is budgeted as a core input
set core_launched_half_inputs [lane_ports rst_half_n]
set scan_inputs [lane_ports test_mode scan_en scan_in*]
set scan_outputs [lane_ports scan_out*]

# Port budgets
# Every functional input is launched by a register at the top or in another
# lane and reaches the pin over the top's route. The lane counts on 40 ps of
# that for hold, at every corner and in both modes: the launching register's
# clock-to-output is at least 50 ps at SS (SDFHx1 and DFFHQNx1 in LVT, at the
# least slew and load), and where the top's path is shorter than 40 ps at TT or
# FF, the top's own timing on the lane's views holds it to the lane's hold
# arcs and its hold repair adds the delay there, where these paths have their
# setup room.
#
# Shares of the lane, pin to port register: 133 ps (15% of a core period of
# release 1.x) on the core ports and the half reset, so that a same-cycle
# exchange from lane 0 to lane 6 keeps about 600 ps at the top; 443.892 ps (25%
# of that half period) on the half ports that the top launches on clk_half,
# whose period is twice as long. At 133 ps a half input path had about 17 ps
# between setup and hold (40 ps of uncertainty, the setup time and the derate
# on two trees), too little for hold repair; 443.9 ps leaves the top's half
# paths to the lanes 1,291.7 ps after the 40 ps of uncertainty. Both shares
# stay in picoseconds in every speed grade, since a port path is a clock
# offset, a clock-to-output delay and a short wire, none of which shrinks
# with the period; the top absorbs a shorter period.
set core_clock [at_mean_arrival clk_core]
set half_clock [at_mean_arrival clk_half]
set launch_min 40.0
if {$mode eq "func"} {
  set lane_share 133.0
  set half_share 443.892
  set core_budget [expr {$core_period - $lane_share}]
  set half_budget [expr {$half_period - $half_share}]
  set scan_budget [expr {0.4 * $core_period}]
} else {
  set core_budget [expr {0.4 * $core_period}]
  set half_budget [expr {0.4 * $half_period}]
  set scan_budget [expr {0.4 * $core_period}]
}

# Core ports
set_input_delay {*}$core_clock -max $core_budget $core_inputs
set_input_delay {*}$core_clock -min $launch_min $core_inputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Half ports
set_input_delay {*}$half_clock -max $half_budget $half_inputs
set_input_delay {*}$half_clock -min $launch_min $half_inputs
set_input_delay {*}$core_clock -max $core_budget $core_launched_half_inputs
set_input_delay {*}$core_clock -min $launch_min $core_launched_half_inputs

# Test and scan ports
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs
