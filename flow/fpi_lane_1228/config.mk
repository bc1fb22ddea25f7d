# Lane partition flow settings, speed grade 1228

GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(GRADE_ROOT)/flow/fpi_lane/config.mk

# Clocks: core 813.802 ps, half 1,627.604 ps; the constraints take the period
# from CORE_PERIOD_PS, and synthesis maps for it
export CORE_PERIOD_PS = 813.802
export ABC_CLOCK_PERIOD_IN_PS = 813.802

# Floorplan
# The first outline is release 1.1's; the grade's own is derived from its
# netlist at 58% when its RTL is frozen (lane_outline.tcl reports the rule).
export LANE_DIE_AREA = 0 0 46.170 106.110
export LANE_CORE_AREA = 1.080 1.080 45.090 105.030
