# Peregrine-FPI top-level constraints

source /opt/signoff/sdc.tcl

# Stop on a pattern that matches nothing, so that the flow fails where sign-off would.
proc top_ports {args} {
  set found {}
  foreach pattern $args {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} {
      error "peregrine_fpi.sdc: no port matches '$pattern'"
    }
    lappend found {*}$matched
  }
  return $found
}

proc top_pin {name} {
  set matched [get_pins -quiet $name]
  if {[llength $matched] != 1} {
    error "peregrine_fpi.sdc: '$name' matches [llength $matched] pins, not one"
  }
  return $matched
}

proc top_cell {name} {
  set matched [get_cells -quiet $name]
  if {[llength $matched] != 1} {
    error "peregrine_fpi.sdc: '$name' matches [llength $matched] cells, not one"
  }
  return $matched
}

# Mode
if {![info exists ::env(SIGNOFF_MODE)]} {
  error "peregrine_fpi.sdc: SIGNOFF_MODE is not set (func or shift)"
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
    set pcs_period 2560.0
    set ctrl_period 4000.0
  }
  shift {
    set core_period 5000.0
    set pcs_period 5000.0
    set ctrl_period 5000.0
  }
  default {
    error "peregrine_fpi.sdc: unknown mode '$mode'"
  }
}
set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set scan_free [expr {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)}]

# Core clock, from the DAC's PLL
create_clock -name clk_core -period $core_period [top_ports clk_core]
set_clock_uncertainty -setup 25.0 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# Divided clocks
if {$mode eq "func"} {
  # Create the half and quarter clocks on the divider's output cells, ahead of
  # the bypass muxes, so that each mux carries one clock and the divider flops
  # stay ordinary sinks of clk_core.
  create_generated_clock -name clk_half -source [top_ports clk_core] -divide_by 2 \
    [top_pin u_clock_reset.u_half_out.u_cell/Y]
  # The quarter clock rises with every second half edge.
  create_generated_clock -name clk_quarter -source [top_ports clk_core] -divide_by 4 \
    [top_pin u_clock_reset.u_quarter_out.u_cell/Y]
  # Disable the bypass arcs of the clock muxes, which test_mode = 0 holds off,
  # so that no core edge is traced into the half and quarter trees.
  set_disable_timing -from B1 -to Y [top_cell u_clock_reset.u_half_mux.u_mux]
  # The same for the quarter mux.
  set_disable_timing -from B1 -to Y [top_cell u_clock_reset.u_quarter_mux.u_mux]
  set_clock_uncertainty -setup 40.0 [get_clocks clk_half]
  set_clock_uncertainty -hold 8.0 [get_clocks clk_half]
  set_clock_uncertainty -setup 80.0 [get_clocks clk_quarter]
  set_clock_uncertainty -hold 8.0 [get_clocks clk_quarter]
}

# PCS clock, asynchronous
create_clock -name clk_pcs -period $pcs_period [top_ports clk_pcs]
set_clock_uncertainty -setup 80.0 [get_clocks clk_pcs]
set_clock_uncertainty -hold 8.0 [get_clocks clk_pcs]

# Control clock, asynchronous
create_clock -name clk_ctrl -period $ctrl_period [top_ports clk_ctrl]
set_clock_uncertainty -setup 100.0 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 8.0 [get_clocks clk_ctrl]

if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
if {$mode eq "func"} {
  # Hold test_mode low in functional mode: the muxes then take the dividers'
  # clocks and the reset synchronizers drive the resets.
  set_case_analysis 0 [top_ports test_mode]
} else {
  # Hold test_mode high in scan shift: the muxes bypass the dividers with
  # clk_core and the reset pins drive the resets directly.
  set_case_analysis 1 [top_ports test_mode]
}

# Scan enable
# The flow leaves scan_en free in functional mode (FLOW_SCAN_FREE), so that its
# tree is buffered and timed and shift paths get hold repair.
if {$mode eq "func" && !$scan_free} {
  # Hold scan_en low in functional mode, as the block does, so that clock gates
  # and scan flops are timed on their functional inputs.
  set_case_analysis 0 [top_ports scan_en]
}

if {$mode eq "func" && $scan_free} {
  # Left free in the flow, scan_en would be timed against the asynchronous
  # clocks as if it changed in every core cycle. Bound it by two core periods
  # instead, so that its tree across the die is built and timed; its input
  # delay counts from the mean clock arrival, as rst_core_n's does.
  set_max_delay -ignore_clock_latency -from [top_ports scan_en] [expr {2 * $core_period}]
  # Its hold keeps the check that shift mode makes, -min 0 from the mean clock
  # arrival, so that the flow repairs it at the scan enables: without it the
  # routed top missed shift-mode hold by 34 ps at FF (top-route-1).
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set sram_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $sram_cells] == 0} {
  error "peregrine_fpi.sdc: no library has fakeregfile_128x64"
}
# The SRAM has a typical view only, so its cells carry a wider derate.
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads
if {![info exists ::env(WRITE_VIEWS)] || !$::env(WRITE_VIEWS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# Port groups
set dac_outputs [top_ports dac_data* dac_sync]
set skew_inputs [top_ports dac_skew_err*]
set pcs_inputs [top_ports pcs_data* pcs_valid pcs_sof]
set ctrl_inputs [top_ports ctrl_req ctrl_we ctrl_addr* ctrl_wdata*]
set ctrl_outputs [top_ports ctrl_ack ctrl_rdata*]
# Chains 0 to 35 shift on the core family's clock, 36 to 38 on clk_pcs and 39
# on clk_ctrl, as the scan stitch cuts them; each chain's ports are timed
# against its own clock.
set test_inputs [top_ports test_mode scan_en]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_inputs {*}[top_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[top_ports "scan_out\[$chain\]"]
}
set pcs_scan_inputs [top_ports {scan_in[36]} {scan_in[37]} {scan_in[38]}]
set pcs_scan_outputs [top_ports {scan_out[36]} {scan_out[37]} {scan_out[38]}]
set ctrl_scan_inputs [top_ports {scan_in[39]}]
set ctrl_scan_outputs [top_ports {scan_out[39]}]

# Port budgets, from the mean clock arrival at the port registers
set core_clock [at_mean_arrival clk_core]
set pcs_clock [at_mean_arrival clk_pcs]
set ctrl_clock [at_mean_arrival clk_ctrl]
if {$mode eq "func"} {
  set skew_clock [at_mean_arrival clk_quarter]
  set dac_budget 355.0
  set skew_budget 1775.0
  set pcs_budget 1150.0
  set ctrl_budget 2000.0
} else {
  set skew_clock $core_clock
  set dac_budget [expr {0.4 * $core_period}]
  set skew_budget [expr {0.4 * $core_period}]
  set pcs_budget [expr {0.4 * $pcs_period}]
  set ctrl_budget [expr {0.4 * $ctrl_period}]
}
set test_budget [expr {0.4 * $core_period}]
set pcs_test_budget [expr {0.4 * $pcs_period}]
set ctrl_test_budget [expr {0.4 * $ctrl_period}]

# DAC interface
set_output_delay {*}$core_clock -max $dac_budget $dac_outputs
set_output_delay {*}$core_clock -min 0.0 $dac_outputs
set_input_delay {*}$skew_clock -max $skew_budget $skew_inputs
set_input_delay {*}$skew_clock -min 0.0 $skew_inputs

# PCS interface
set_input_delay {*}$pcs_clock -max $pcs_budget $pcs_inputs
set_input_delay {*}$pcs_clock -min 0.0 $pcs_inputs

# Register port
set_input_delay {*}$ctrl_clock -max $ctrl_budget $ctrl_inputs
set_input_delay {*}$ctrl_clock -min 0.0 $ctrl_inputs
set_output_delay {*}$ctrl_clock -max $ctrl_budget $ctrl_outputs
set_output_delay {*}$ctrl_clock -min 0.0 $ctrl_outputs

# Test and scan ports
set_input_delay {*}$core_clock -max $test_budget $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_input_delay {*}$core_clock -max $test_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $test_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$pcs_clock -max $pcs_test_budget $pcs_scan_inputs
set_input_delay {*}$pcs_clock -min 0.0 $pcs_scan_inputs
set_output_delay {*}$pcs_clock -max $pcs_test_budget $pcs_scan_outputs
set_output_delay {*}$pcs_clock -min 0.0 $pcs_scan_outputs
set_input_delay {*}$ctrl_clock -max $ctrl_test_budget $ctrl_scan_inputs
set_input_delay {*}$ctrl_clock -min 0.0 $ctrl_scan_inputs
set_output_delay {*}$ctrl_clock -max $ctrl_test_budget $ctrl_scan_outputs
set_output_delay {*}$ctrl_clock -min 0.0 $ctrl_scan_outputs

# Reset pins
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] [top_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [top_ports rst_core_n]
set_input_delay {*}$pcs_clock -max [expr {0.4 * $pcs_period}] [top_ports rst_pcs_n]
set_input_delay {*}$pcs_clock -min 0.0 [top_ports rst_pcs_n]
set_input_delay {*}$ctrl_clock -max [expr {0.4 * $ctrl_period}] [top_ports rst_ctrl_n]
set_input_delay {*}$ctrl_clock -min 0.0 [top_ports rst_ctrl_n]
# rst_core_n is asynchronous. It clears the core's reset synchronizers and
# those that tell the PCS and control sides, so it is bounded by two core
# periods, far inside the pin's least reset length, and its removal is not
# checked. The pin's input delay counts from the mean clock arrival, about half
# a period after the clock pin, so one period would leave no time for the wire
# to the north strip.
set_max_delay -ignore_clock_latency -from [top_ports rst_core_n] [expr {2 * $core_period}]
set_false_path -hold -from [top_ports rst_core_n]
# rst_pcs_n is asynchronous. It clears the PCS reset synchronizer and the one
# into the quarter side, so it is bounded by the smaller of their periods.
set_max_delay -ignore_clock_latency -from [top_ports rst_pcs_n] $pcs_period
set_false_path -hold -from [top_ports rst_pcs_n]
# rst_ctrl_n is asynchronous and clears the control reset synchronizer.
set_max_delay -ignore_clock_latency -from [top_ports rst_ctrl_n] $ctrl_period
set_false_path -hold -from [top_ports rst_ctrl_n]

# Crossings between the asynchronous clocks and the core family
# Each crossing is bounded by the smaller period of its two clocks, without
# clock latency. The first synchronizer stage takes any arrival, so no hold is
# checked. The synchronizers, Gray codes and held data behind them are the
# design's own.
if {$mode eq "func"} {
  set half_period [expr {2 * $core_period}]

  # Buffer write pointer, Gray-coded, into the read side
  set_max_delay -ignore_clock_latency -from [get_clocks clk_pcs] -to [get_clocks clk_quarter] $pcs_period
  # Write pointer into its synchronizer: no hold check
  set_false_path -hold -from [get_clocks clk_pcs] -to [get_clocks clk_quarter]

  # Buffer read pointer, Gray-coded, back to the write side
  set_max_delay -ignore_clock_latency -from [get_clocks clk_quarter] -to [get_clocks clk_pcs] $pcs_period
  # Read pointer into its synchronizer: no hold check
  set_false_path -hold -from [get_clocks clk_quarter] -to [get_clocks clk_pcs]

  # PCS-domain counters, Gray-coded, into the register block
  set_max_delay -ignore_clock_latency -from [get_clocks clk_pcs] -to [get_clocks clk_half] $half_period
  # Counters into their synchronizers: no hold check
  set_false_path -hold -from [get_clocks clk_pcs] -to [get_clocks clk_half]

  # Register port request, and its command held until the request is seen
  set_max_delay -ignore_clock_latency -from [get_clocks clk_ctrl] -to [get_clocks clk_half] $half_period
  # Request into its synchronizer, command held stable: no hold check
  set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_half]

  # Register port acknowledge, and the read data held while it is high
  set_max_delay -ignore_clock_latency -from [get_clocks clk_half] -to [get_clocks clk_ctrl] $half_period
  # Acknowledge into its synchronizer, read data held stable: no hold check
  set_false_path -hold -from [get_clocks clk_half] -to [get_clocks clk_ctrl]

  # Release of the half-domain reset, told to the register port
  set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ctrl] $core_period
  # Reset release into its synchronizer: no hold check
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
} else {
  # In scan shift the half and quarter sides run on clk_core, so the same
  # crossings join clk_core with clk_pcs and clk_ctrl, all at one period.

  # Buffer write pointer and PCS counters into the core family
  set_max_delay -ignore_clock_latency -from [get_clocks clk_pcs] -to [get_clocks clk_core] $core_period
  # Pointer and counters into their synchronizers: no hold check
  set_false_path -hold -from [get_clocks clk_pcs] -to [get_clocks clk_core]

  # Buffer read pointer back to the write side
  set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pcs] $core_period
  # Read pointer into its synchronizer: no hold check
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pcs]

  # Register port request and its held command
  set_max_delay -ignore_clock_latency -from [get_clocks clk_ctrl] -to [get_clocks clk_core] $core_period
  # Request into its synchronizer, command held stable: no hold check
  set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_core]

  # Register port acknowledge, held read data and reset release
  set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ctrl] $core_period
  # Acknowledge and release into their synchronizers, data held: no hold check
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
}
