# Lane partition flow settings

export DESIGN_NAME = fpi_lane
export DESIGN_NICKNAME = fpi_lane
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# Sources
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/fpi_pkg.sv \
                       $(PROJECT_ROOT)/rtl/cells/fpi_clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export SYNTH_HDL_FRONTEND = slang

# Constraints, functional mode; PROJECT_SDC is read again after the clock tree
export SDC_FILE = $(PROJECT_ROOT)/constraints/fpi_lane.sdc
export PROJECT_SDC = $(SDC_FILE)
export SIGNOFF_MODE = func
export FLOW_SCAN_FREE = 1

# Corners: synthesis at SS, repair at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
# Flops and clock buffers take the first threshold named. The kit's adder map
# and Yosys's own ABC pass are left out, since both gave slower multipliers.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 887.784
export SYNTH_HIERARCHICAL = 0

# Floorplan
# The outline is fixed at its RTL freeze value: a 44 um core, whose height
# gave 58% utilization on the frozen netlist (every flop at its scan size),
# 4,899 um2 of die. A 44 um core makes the top's lane row, channels and east
# column about three times the height of the lane column with its two strips,
# at the top's planned utilization. lane_outline.tcl sets it and reports what
# the netlist gives in it.
export LANE_CORE_WIDTH = 44.010
export LANE_UTILIZATION = 58
export LANE_MARGIN = 1.08
export LANE_DIE_AREA = 0 0 46.170 106.110
export LANE_CORE_AREA = 1.080 1.080 45.090 105.030
export LANE_PIN_LAYER = M5
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/lane_outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/lane_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_EXCLUDE = *stage1_q* *stage2_q*
export PDN_TCL = $(FLOW_SCRIPTS)/lane_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export TOP_SUPPLY_LAYER = M6

# Placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = core {0 1 2 3}
export SCAN_BAND = 5.4
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export VT_RECOVER_MARGIN = 60

# Clock tree and repair
# The half clock's tree is built by lane_clock_tree.tcl with one level fewer
# than the tree builder gave it and no delay buffers: pin, root, clock gates
# or one branch buffer, leaves of at most 24 registers within 20 um. The tree
# builder then builds clk_core alone.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export LANE_TREE_CLOCK = clk_half
export LANE_TREE_BUFFER = BUFx24_ASAP7_75t_L
export LANE_TREE_GATE = ICGx8DC_ASAP7_75t_L
export LANE_TREE_LEAF_SINKS = 24
export LANE_TREE_LEAF_SPAN = 20
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets clk_core
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Input port registers clocked more than 6 ps ahead of their target at SS are
# moved behind a buffer of their leaf (align_port_registers.tcl), to their
# clock's mean. (The half ones went to 4 ps after it while the half ports had
# the core ports' 133 ps share, which left their setup window narrower than
# their hold window; with a quarter of the half period that no longer holds.)
# The half leaves hold at most 24 registers within 20 um, so that one buffer
# moves them by about 25 ps at SS.
export PORT_ALIGN_CORNER = slow
export PORT_ALIGN_BUFFER = BUFx4_ASAP7_75t_L
export PORT_ALIGN_TARGETS = clk_core 0 clk_half 0
export PORT_ALIGN_TOLERANCE = 6
export PORT_ALIGN_ROUNDS = 3
export PORT_ALIGN_SKIP = clk_core clk_half scan_en scan_in* scan_out* test_mode
# Output port registers clocked more than 8 ps after 10 ps ahead of the mean
# move one level up the tree: their 133 ps share holds the clock-to-output,
# the port buffer, 25 ps of uncertainty and the derate
export PORT_ALIGN_OUTPUT_TARGETS = clk_core -10
export PORT_ALIGN_OUTPUT_BUFFER = BUFx24_ASAP7_75t_L
# Input port registers short of 6 ps of hold after the repair get one measured
# buffer each where 3 ps of setup stay (port_hold.tcl); at 0 ps of each, 25 of
# them missed hold by up to 3.6 ps after routing (lane-route-3)
export PORT_HOLD_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
export PORT_HOLD_MARGIN = 6
export PORT_HOLD_SETUP_MARGIN = 3
export HOLD_SLACK_MARGIN = 10
# Slew and capacitance repair with margin: 8 pins exceeded the slew limit at
# SS by up to 13 ps after routing (lane-route-3)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1
