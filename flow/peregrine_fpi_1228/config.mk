# Top-level flow settings, speed grade 1228

GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# The grade's lane views, and its lane layout for the GDS; GRADE_LANE_VIEWS
# can name a copy of the views, for a study on an earlier lane stage
LANE_VIEWS := $(or $(GRADE_LANE_VIEWS),$(GRADE_ROOT)/build/flow/fpi_lane_1228/views)
include $(GRADE_ROOT)/flow/peregrine_fpi/config.mk
# The outline is release 1.3's, which the grade's frozen netlist gives at 52%
# (top_outline.tcl, run study-1228-1)
LANE_RESULTS_ROOT = $(GRADE_ROOT)/build/flow/fpi_lane_1228/results/asap7/fpi_lane

# Sources: release 1.4's function, the released RTL with eco/rtl.patch and
# eco/eco2/*.patch (make eco2-source)
GRADE_SOURCE = $(GRADE_ROOT)/build/eco2/src
export VERILOG_FILES = $(GRADE_SOURCE)/rtl/fpi_pkg.sv \
                       $(sort $(wildcard $(GRADE_SOURCE)/rtl/cells/*.sv)) \
                       $(sort $(wildcard $(GRADE_SOURCE)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(GRADE_SOURCE)/rtl/lane/*.sv))

# Clocks: core 813.802 ps, half and quarter divided from it
export CORE_PERIOD_PS = 813.802
export ABC_CLOCK_PERIOD_IN_PS = 813.802
