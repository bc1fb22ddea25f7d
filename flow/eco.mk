# ECO stage
#
#   make lane-eco
#   make lane-eco LANE_ECO_SOURCE=DIR LANE_ECO_SPEF_SLOW=SS.spef LANE_ECO_SPEF_FAST=FF.spef
#   make lane-eco ECO_ALLOW_NEGATIVE=1
#   make top-eco
#
# lane-eco repairs the lane's routed 6_final.odb (of the base variant, or of
# LANE_ECO_SOURCE) with flow/scripts/eco.tcl and writes 6_1_fill.odb and .sdc
# of the eco variant. ORFS's do-6_report and do-gds then make 6_final.odb,
# .def, .v, .spef and .gds from it, and 6_final.sdc is copied beside them:
#
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/fpi_lane/config.mk \
#     WORK_HOME=build/flow/fpi_lane FLOW_VARIANT=eco do-6_report do-gds
#
# Both corners read the level's own 6_final.spef unless a SPEF is named for
# each. ASAP7 has one set of extraction rules, so the slow and fast SPEF of a
# layout are the same file. top-eco does the same for the top.

ECO_VARIANT ?= eco
ECO_CORES ?= 4

# Margins in ps. A net that the ECO changes is timed from placement until the
# new extraction. On the ECO of lane-route-1 that read up to 1.1 ps more
# setup than the extraction after routing, so setup keeps 2 ps.
ECO_SETUP_MARGIN ?= 2
ECO_HOLD_MARGIN ?= 2
ECO_HOLD_CELL ?= HB1xp67_ASAP7_75t_R
ECO_ALLOW_NEGATIVE ?= 0
ECO_ANTENNA_ROUNDS ?= 3

eco_settings = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_ALLOW_NEGATIVE=$(ECO_ALLOW_NEGATIVE) \
  ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS)

# eco_stage: ORFS command of the level, routed database, SDC, slow and fast SPEF, results
define eco_stage
	env ECO_ODB=$(2) ECO_SDC=$(3) ECO_SPEF_SLOW=$(4) ECO_SPEF_FAST=$(5) $(eco_settings) \
	  $(1) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(1) do-6_report do-gds
	cp $(6)/6_1_fill.sdc $(6)/6_final.sdc
endef

# Lane
LANE_ECO_SOURCE ?= $(LANE_RESULTS)
LANE_ECO_ODB ?= $(LANE_ECO_SOURCE)/6_final.odb
LANE_ECO_SPEF_SLOW ?= $(LANE_ECO_SOURCE)/6_final.spef
LANE_ECO_SPEF_FAST ?= $(LANE_ECO_SPEF_SLOW)
LANE_ECO_RESULTS = $(LANE_WORK)/results/asap7/fpi_lane/$(ECO_VARIANT)
LANE_ECO_ORFS = $(LANE_ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES)

# Top
# The top's ECO runs in shift mode: its port hold step judged SS in shift mode
# on placement parasitics, and routing took 17 ps back on two skew-error
# registers (top-route-4: hold -2.3 ps at SS in shift). Func-mode paths
# through those inputs have over 1.4 ns of setup.
TOP_ECO_MODE ?= shift
# A margin of 6 ps left +4.1 ps at sign-off but -3.6 ps in flat timing of the
# hierarchy on dac_skew_err[2] (top-route-5, flat-5): the port's reference
# there is the clock pin nearest the mean arrival over the lanes' flops too,
# 7.7 ps earlier than sign-off's over the top's registers and lane models
TOP_ECO_HOLD_MARGIN ?= 14
TOP_ECO_SOURCE ?= $(TOP_RESULTS)
TOP_ECO_ODB ?= $(TOP_ECO_SOURCE)/6_final.odb
TOP_ECO_SPEF_SLOW ?= $(TOP_ECO_SOURCE)/6_final.spef
TOP_ECO_SPEF_FAST ?= $(TOP_ECO_SPEF_SLOW)
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/peregrine_fpi/$(ECO_VARIANT)
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES)

.PHONY: lane-eco top-eco

lane-eco:
	$(call eco_stage,$(LANE_ECO_ORFS),$(LANE_ECO_ODB),$(FLOW_ROOT)/constraints/fpi_lane.sdc,$(LANE_ECO_SPEF_SLOW),$(LANE_ECO_SPEF_FAST),$(LANE_ECO_RESULTS))

top-eco: ECO_HOLD_MARGIN = $(TOP_ECO_HOLD_MARGIN)
top-eco:
	$(call eco_stage,$(TOP_ECO_ORFS) SIGNOFF_MODE=$(TOP_ECO_MODE),$(TOP_ECO_ODB),$(FLOW_ROOT)/constraints/peregrine_fpi.sdc,$(TOP_ECO_SPEF_SLOW),$(TOP_ECO_SPEF_FAST),$(TOP_ECO_RESULTS))

# The same stage, run only when its database is older than its inputs, as
# make signoff runs it
.PHONY: top-eco-layout
top-eco-layout: $(TOP_ECO_RESULTS)/6_final.odb

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_ODB) $(FLOW_ROOT)/flow/scripts/eco.tcl $(FLOW_ROOT)/constraints/peregrine_fpi.sdc
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk top-eco
