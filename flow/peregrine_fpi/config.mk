# Top-level flow settings

export DESIGN_NAME = peregrine_fpi
export DESIGN_NICKNAME = peregrine_fpi
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
LANE_VIEWS ?= $(PROJECT_ROOT)/build/flow/fpi_lane/views

# Sources; the lane and the SRAM are black boxes, read from their views
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/fpi_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/cells/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export SYNTH_HDL_FRONTEND = slang

# Constraints, functional mode; PROJECT_SDC is read again after the clock tree
export SDC_FILE = $(PROJECT_ROOT)/constraints/peregrine_fpi.sdc
export PROJECT_SDC = $(SDC_FILE)
export SIGNOFF_MODE = func
export FLOW_SCAN_FREE = 1

# Macros: the buffer's SRAM and the hardened lane
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(LANE_VIEWS)/fpi_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(LANE_VIEWS)/fpi_lane_slow.lib
export GDS_ALLOW_EMPTY = fake.*
# The lane's own layout goes into the top's GDS: the base one, which the
# lane's sign-off names, or the variant that LANE_VARIANT names
LANE_RESULTS_ROOT = $(PROJECT_ROOT)/build/flow/fpi_lane/results/asap7/fpi_lane
export ADDITIONAL_GDS = $(LANE_RESULTS_ROOT)/$(or $(LANE_VARIANT),base)/6_final.gds

# Corners: synthesis at SS, repair at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_VIEWS)/fpi_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_VIEWS)/fpi_lane_fast.lib

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 887.784
export SYNTH_HIERARCHICAL = 0

# Floorplan
# The outline is fixed at its RTL freeze value, which top_outline.tcl's rule
# gave then: its width from the lane row, channels and the east column, its
# height from 52% utilization on the frozen netlist, 86,964 um2 of die.
export TOP_UTILIZATION = 52
export TOP_MARGIN = 1.08
export TOP_DIE_AREA = 0 0 486.540 178.740
export TOP_CORE_AREA = 1.080 1.080 485.460 177.660
export LANE_CHANNEL = 10.0
export EAST_COLUMN = 40.0
export SOUTH_STRIP = 15.0
export TOP_STRIP_MIN = 48.0
export TOP_PIN_LAYER = M5
# Each lane's scan ports stand on the north edge above the lane, on M7 beside
# the register port's M5 pins
export TOP_LANE_SCAN_PIN_LAYER = M7
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_outline.tcl
export KEEP_CELLS = u_clock_reset.u_bypass_delay.* u_clock_reset.*_out.u_cell
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# Left out of scan: synchronizer stages, and the two divider flops, which the
# clock muxes bypass in test mode and whose clock is the pin's own, about
# 500 ps ahead of every other flop of a chain
export SCAN_EXCLUDE = *stage1_q* *stage2_q* u_clock_reset.half_q* u_clock_reset.quarter_q*
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export SRAM_HALO = 1.0
export SRAM_CHANNEL = 6.0
export SRAM_BUS_GAP = 6.0
export LANE_HALO = 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TOP_SUPPLY_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_clock_unit.tcl
export CLOCK_UNIT_FENCE_WIDTH = 12.0
export CLOCK_UNIT_FENCE_HEIGHT = 2.7
# The dac_sync register joins the clock unit's fence, over its pin and beside
# the DAC register row
export DAC_SYNC_CELLS = u_dac_row.dac_sync*
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_free_ports.tcl
export CASE_FREE_PORTS = test_mode
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = core {32 33 34 35} pcs {36 37 38} ctrl {39}
export SCAN_BAND = 20.0
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export VT_RECOVER_MARGIN = 60

# Clock tree and repair
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_pre_cts.tcl
# Scripted trunks (top_clock_tree.tcl): clock, its mux and its lane pin; the
# trunk's height above the core's south edge; the cells of the upper and lower
# levels. The builder makes the register branches and the asynchronous trees.
export TOP_TREE_CLOCKS = clk_core u_clock_reset.u_core_mux.u_mux clk_core \
                         clk_half u_clock_reset.u_half_mux.u_mux clk_half \
                         clk_quarter u_clock_reset.u_quarter_mux.u_mux -
export TOP_TREE_ROOT_Y = clk_core 5.0 clk_half 8.0 clk_quarter 11.0
export TOP_TREE_BUFFERS = BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export TOP_TREE_FREE_CLOCKS = clk_pcs clk_ctrl
export TOP_TREE_CTS_ARGS = -sink_clustering_enable -repair_clock_nets
# North registers wider apart than this (um) take branches of their own
# (top_clock_tree.tcl): on one branch, twelve gearbox window registers
# 70 to 135 um west of the builder's buffers saw 203.8 ps of clock slew at
# TT (top-route-4)
export TOP_TREE_NORTH_SPAN = 120
# Branch balancing (top_clock_balance.tcl): the lanes' mean flop latency below
# their pins at SS and FF, as make lane-views records it, and the lane clock
# that each top clock meets
export TOP_TREE_CORNER = slow
export TOP_TREE_REPORT_CORNERS = slow fast
LANE_LATENCY_SLOW := $(shell cat $(LANE_VIEWS)/fpi_lane_slow.latency 2>/dev/null)
LANE_LATENCY_FAST := $(shell cat $(LANE_VIEWS)/fpi_lane_fast.latency 2>/dev/null)
export TOP_TREE_LANE_LATENCY = slow {$(LANE_LATENCY_SLOW)} fast {$(LANE_LATENCY_FAST)}
export TOP_TREE_TARGETS = clk_core clk_core clk_half clk_half clk_quarter clk_core
export TOP_TREE_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export TOP_TREE_TOLERANCE = 14
export TOP_TREE_ROUNDS = 6
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# SRAM clock wires longer than SRAM_CLOCK_NEAR (um) get a repeater of that
# cell at the pin, and more so that no step is longer than SRAM_CLOCK_REPEAT:
# at 127 um, one read clock saw 266 ps of slew at SS (top-route-4)
export SRAM_CLOCK_NEAR = 10
export SRAM_CLOCK_REPEAT = 65
# SRAM clock pins later than their clock's register mean by more than this
# (ps) at SS move one tree level up, for at most this many rounds
export SRAM_CLOCK_TOLERANCE = 25
export SRAM_CLOCK_ROUNDS = 4
# The divider flops take clk_core through a buffer of their own
export TOP_DIVIDER_FLOPS = u_clock_reset.half_q* u_clock_reset.quarter_q*
export TOP_DIVIDER_BUFFER = BUFx4_ASAP7_75t_L
# Leaf buffers of the tree builder farther than this (um) from their
# registers' centre move to it: at 25 um, a clk_pcs leaf 26 um from five of
# its registers gave them 70 ps of clock slew at TT (top-route-2)
export TOP_LEAF_DISTANCE = 10
# Registers farther than this (um) from the buffer that drives them move to
# the nearest leaf of their tree that is less than half as far: the builder
# left a PCS input register 160 um from its leaf, behind a repeater (65.5 ps
# of clock-pin slew at TT, top-route-5 before its ECO stage)
export TOP_STRAY_DISTANCE = 40
# Leaf nets whose registers span more than this (um, half perimeter) are
# split among copies of their driver; that clk_pcs leaf spanned 58 um
export TOP_LEAF_SPAN = 30
# Hold repair aims 20 ps over: with 10, nine PCS inputs missed hold by up to
# 3.9 ps at FF after routing (top-route-1)
export HOLD_SLACK_MARGIN = 20
# Input port registers short of 15 ps of hold after the repair get up to
# six measured buffers each (port_hold.tcl): dac_skew_err missed hold by
# 8.6 ps at FF after routing with the margin above (top-route-2). The fast
# corner is judged in a session of its own, since this one gives the divided
# clocks the slow latency up to their divider there, and the repair saw over
# 15 ps of hold on those registers; SS in shift mode too, which the flow does
# not time, and where dac_skew_err missed hold by 97 ps (top-route-3).
export PORT_HOLD_CELLS = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
export PORT_HOLD_MARGIN = 15
export PORT_HOLD_SETUP_MARGIN = 50
export PORT_HOLD_DEPTH = 6
export PORT_HOLD_ALONE_CORNERS = fast slow:shift
export PORT_ALIGN_SKIP = clk_core clk_pcs clk_ctrl scan_en scan_in* scan_out* test_mode rst_*
# Slew and capacitance repair with margin: the routed top exceeded the slew
# limit at SS on 102 pins (top-route-1), mostly long nets into lane pins
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# Nets longer than this (um) are buffered at placement, and nets over
# GRT_MAX_WIRE_LENGTH again after the global route's timing repair
# (grt_repair.tcl); 3 nets of about 220 um into lane pins missed the slew
# limit by up to 9 ps at SS (top-route-2). At 120 um there, 600 nets took a
# buffer after the hold repair; the resizer finds 151 um the least length at
# which buffering costs no delay.
export MAX_WIRE_LENGTH = 120
export GRT_MAX_WIRE_LENGTH = 180
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
