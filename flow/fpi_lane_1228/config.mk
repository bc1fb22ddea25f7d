# Lane partition flow settings, speed grade 1228

GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(GRADE_ROOT)/flow/fpi_lane/config.mk

# Clocks: core 813.802 ps, half 1,627.604 ps; the constraints take the period
# from CORE_PERIOD_PS, and synthesis maps for it
export CORE_PERIOD_PS = 813.802
export ABC_CLOCK_PERIOD_IN_PS = 813.802

# Floorplan
# The grade's frozen netlist (release 1.3's RTL) gives release 1.1's outline
# at 58%, as lane_outline.tcl reports (run study-1228-1).
export LANE_DIE_AREA = 0 0 46.170 106.110
export LANE_CORE_AREA = 1.080 1.080 45.090 105.030

# Clock tree and repair
# Repair after the tree reads repair.sdc: the sign-off constraints with a setup
# margin on the half-to-core paths for the top's trees, which the lane's own
# trees do not show (run flat-1228-1: 77.2 ps in lane 1)
export LANE_SIGNOFF_SDC = $(GRADE_ROOT)/constraints/fpi_lane.sdc
export PROJECT_SDC = $(GRADE_ROOT)/flow/fpi_lane_1228/repair.sdc
export LANE_HALF_CORE_MARGIN = 90
