# Implementation flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 8
OPENROAD ?= openroad

# The platform's own list is replaced here, since it is assigned after the
# design's settings. DFFHQx4 has no scan twin, so plain flops map to DFFHQN.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(FLOW_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

LANE_CONFIG := $(FLOW_ROOT)/flow/fpi_lane/config.mk
LANE_WORK := $(FLOW_BUILD)/fpi_lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/fpi_lane/base
LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK)

TOP_CONFIG := $(FLOW_ROOT)/flow/peregrine_fpi/config.mk
TOP_WORK := $(FLOW_BUILD)/peregrine_fpi
TOP_RESULTS := $(TOP_WORK)/results/asap7/peregrine_fpi/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK)

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-cts lane-route lane-final lane-views
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final
.PHONY: ci-lane-place ci-top-place check-floorplan check-floorplan-lane check-floorplan-top
.PHONY: lane-restart-% lane-redo-% top-restart-% top-redo-%

# Lane stages
lane-synth:
	$(LANE_ORFS) synth

lane-floorplan:
	$(LANE_ORFS) floorplan

lane-global-place:
	$(LANE_ORFS) $(LANE_RESULTS)/3_3_place_gp.odb

lane-place:
	$(LANE_ORFS) place

lane-cts:
	$(LANE_ORFS) cts

lane-route:
	$(LANE_ORFS) route

lane-final:
	$(LANE_ORFS) finish

# Rerun from a stage that changed: lane-restart-floorplan clears a whole
# stage, lane-redo-3_4_place_resized one step; later steps follow by date
lane-restart-%:
	$(LANE_ORFS) clean_$*
	$(LANE_ORFS) place

lane-redo-%:
	rm -f $(LANE_RESULTS)/$*.odb
	$(LANE_ORFS) place

# Lane timing views and abstract, one session for each corner
LANE_VIEWS := $(LANE_WORK)/views
# The views come from the base layout, which the lane's sign-off names;
# LANE_VARIANT=eco takes the ECO stage's layout for the views and the top
export LANE_VARIANT ?= base
LANE_VIEW_RESULTS ?= $(LANE_WORK)/results/asap7/fpi_lane/$(LANE_VARIANT)
LANE_VIEW_STAGE ?= $(if $(wildcard $(LANE_VIEW_RESULTS)/6_final.odb),6_final,$(if $(wildcard $(LANE_VIEW_RESULTS)/4_cts.odb),4_cts,3_place))
LANE_VIEW_TREE = $(if $(filter 4_cts 6_final,$(LANE_VIEW_STAGE)),1,0)
LANE_VIEW_SPEF = $(if $(filter 6_final,$(LANE_VIEW_STAGE)),$(LANE_VIEW_RESULTS)/6_final.spef)

# The views are written again only when the lane's layout, the script or
# the constraints changed. A second write of the same layout can list
# scan_en's timing groups in another order, with equal values (record
# lane-views-1), and a new view makes every stage of the top run again.
LANE_VIEW_INPUTS = $(LANE_VIEW_RESULTS)/$(LANE_VIEW_STAGE).odb $(FLOW_ROOT)/flow/scripts/write_views.tcl \
  $(FLOW_ROOT)/constraints/fpi_lane.sdc
lane-views: $(LANE_VIEWS)/fpi_lane_fast.lib

$(LANE_VIEWS)/fpi_lane_fast.lib: $(LANE_VIEW_INPUTS)
	mkdir -p $(LANE_VIEWS)
	for corner in SS:slow TT:typical FF:fast; do \
	  env FLOW_HOME=$(FLOW_HOME) WRITE_VIEWS=1 SIGNOFF_MODE=func FLOW_SCAN_FREE=1 \
	    VIEW_CORNER=$${corner%%:*} VIEW_ODB=$(LANE_VIEW_RESULTS)/$(LANE_VIEW_STAGE).odb \
	    VIEW_SDC=$(FLOW_ROOT)/constraints/fpi_lane.sdc VIEW_CLOCK_TREE_BUILT=$(LANE_VIEW_TREE) \
	    VIEW_SPEF=$(LANE_VIEW_SPEF) \
	    VIEW_LIB=$(LANE_VIEWS)/fpi_lane_$${corner##*:}.lib \
	    $$( [ $(LANE_VIEW_TREE) = 1 ] && echo VIEW_LATENCY=$(LANE_VIEWS)/fpi_lane_$${corner##*:}.latency ) \
	    $$( [ $${corner%%:*} = SS ] && echo VIEW_LEF=$(LANE_VIEWS)/fpi_lane.lef ) \
	    $(OPENROAD) -no_init -no_splash -exit $(FLOW_ROOT)/flow/scripts/write_views.tcl \
	    > $(LANE_VIEWS)/$${corner##*:}.log 2>&1 || { tail -5 $(LANE_VIEWS)/$${corner##*:}.log; exit 1; }; \
	  grep "^Lane" $(LANE_VIEWS)/$${corner##*:}.log; \
	done

# Top stages, on the lane's views
$(LANE_VIEWS)/fpi_lane.lef:
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk lane-place lane-views

top-synth top-floorplan top-place top-cts top-route top-final ci-top-place: $(LANE_VIEWS)/fpi_lane.lef

top-synth:
	$(TOP_ORFS) synth

top-floorplan:
	$(TOP_ORFS) floorplan

top-place:
	$(TOP_ORFS) place

top-cts:
	$(TOP_ORFS) cts

top-route:
	$(TOP_ORFS) route

top-final:
	$(TOP_ORFS) finish

top-restart-%:
	$(TOP_ORFS) clean_$*
	$(TOP_ORFS) place

top-redo-%:
	rm -f $(TOP_RESULTS)/$*.odb
	$(TOP_ORFS) place

# CI: the lane through global placement, then the flow's own gates
ci-lane-place: lane-global-place
	env CI_LEVEL=fpi_lane CI_ODB=$(LANE_RESULTS)/3_3_place_gp.odb \
	  CI_SDC=$(FLOW_ROOT)/constraints/fpi_lane.sdc CI_MODES="func shift" \
	  FLOW_HOME=$(FLOW_HOME) \
	  $(FLOW_ROOT)/flow/scripts/ci_checks.sh

# The same gates on the top, with the lane and SRAM views
ci-top-place:
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb
	env CI_LEVEL=peregrine_fpi CI_ODB=$(TOP_RESULTS)/3_3_place_gp.odb \
	  CI_SDC=$(FLOW_ROOT)/constraints/peregrine_fpi.sdc CI_MODES="func shift" \
	  CI_EXTRA_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(LANE_VIEWS)/fpi_lane_slow.lib" \
	  FLOW_HOME=$(FLOW_HOME) \
	  $(FLOW_ROOT)/flow/scripts/ci_checks.sh

# Floorplan and scan plan
# Chains are stitched after global placement. CHECK_ALLOW_UNCHECKED can name
# checks that may stay unmade on an earlier database; they are still listed.
CHECK_ALLOW_UNCHECKED ?=
check_floorplan = env CHECK_LEVEL=$(1) CHECK_CONFIG=$(2) CHECK_ALLOW_UNCHECKED='$(CHECK_ALLOW_UNCHECKED)' \
  CHECK_FLOORPLAN_ODB=$(3)/2_1_floorplan.odb \
  CHECK_ODB=$(firstword $(wildcard $(3)/3_5_place_dp.odb) $(3)/3_3_place_gp.odb) \
  $(OPENROAD) -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

check-floorplan: check-floorplan-lane

check-floorplan-lane:
	$(call check_floorplan,fpi_lane,$(LANE_CONFIG),$(LANE_RESULTS))

check-floorplan-top:
	$(call check_floorplan,peregrine_fpi,$(TOP_CONFIG),$(TOP_RESULTS))
include $(FLOW_ROOT)/flow/eco.mk
include $(FLOW_ROOT)/flow/eco1.mk
include $(FLOW_ROOT)/flow/eco2.mk
