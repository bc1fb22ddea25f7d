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
# top_outline.tcl sizes the die: its width from the lane row, channels and the
# east column, its height from the planned utilization.
export TOP_UTILIZATION = 52
export TOP_MARGIN = 1.08
export LANE_CHANNEL = 10.0
export EAST_COLUMN = 40.0
export SOUTH_STRIP = 15.0
export TOP_STRIP_MIN = 48.0
export TOP_PIN_LAYER = M5
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_outline.tcl
export KEEP_CELLS = u_clock_reset.u_bypass_delay.* u_clock_reset.*_out.u_cell
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_EXCLUDE = *stage1_q* *stage2_q*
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
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_free_ports.tcl
export CASE_FREE_PORTS = test_mode
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = core {32 33 34 35} pcs {36 37 38} ctrl {39}
export SCAN_BAND = 20.0
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export VT_RECOVER_MARGIN = 60

# Clock tree and repair
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
export HOLD_SLACK_MARGIN = 10
