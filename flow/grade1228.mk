# Speed grade 1228: the lane and the top at a 1.2288 GHz core clock
#
# The grade's layouts are kept apart from release 1.x's, under
# build/flow/fpi_lane_1228 and build/flow/peregrine_fpi_1228, with the same
# scripts and constraints; only the periods and the outlines differ.

G1228_LANE_CONFIG := $(FLOW_ROOT)/flow/fpi_lane_1228/config.mk
G1228_LANE_WORK := $(FLOW_BUILD)/fpi_lane_1228
G1228_LANE_RESULTS := $(G1228_LANE_WORK)/results/asap7/fpi_lane/base
G1228_LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(G1228_LANE_CONFIG) WORK_HOME=$(G1228_LANE_WORK)
G1228_LANE_VIEWS := $(G1228_LANE_WORK)/views

G1228_TOP_CONFIG := $(FLOW_ROOT)/flow/peregrine_fpi_1228/config.mk
G1228_TOP_WORK := $(FLOW_BUILD)/peregrine_fpi_1228
# G1228_TOP_VARIANT=study places the top on a copy of earlier lane views
# (GRADE_LANE_VIEWS) beside the layout of record
G1228_TOP_VARIANT ?= base
G1228_TOP_RESULTS := $(G1228_TOP_WORK)/results/asap7/peregrine_fpi/$(G1228_TOP_VARIANT)
G1228_TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(G1228_TOP_CONFIG) WORK_HOME=$(G1228_TOP_WORK) FLOW_VARIANT=$(G1228_TOP_VARIANT)

G1228_PERIOD_PS := 813.802

.PHONY: lane-1228-synth lane-1228-floorplan lane-1228-global-place lane-1228-place lane-1228-cts
.PHONY: lane-1228-route lane-1228-final lane-1228-views
.PHONY: top-1228-synth top-1228-floorplan top-1228-global-place top-1228-place top-1228-cts
.PHONY: top-1228-route top-1228-final ci-lane-1228-place check-floorplan-lane-1228 check-floorplan-top-1228

# Lane stages
lane-1228-synth:
	$(G1228_LANE_ORFS) synth

lane-1228-floorplan:
	$(G1228_LANE_ORFS) floorplan

lane-1228-global-place:
	$(G1228_LANE_ORFS) $(G1228_LANE_RESULTS)/3_3_place_gp.odb

lane-1228-place:
	$(G1228_LANE_ORFS) place

lane-1228-cts:
	$(G1228_LANE_ORFS) cts

lane-1228-route:
	$(G1228_LANE_ORFS) route

lane-1228-final:
	$(G1228_LANE_ORFS) finish

# Lane views at the grade's period, one session for each corner, from the
# latest stage that the lane has reached
G1228_VIEW_STAGE = $(if $(wildcard $(G1228_LANE_RESULTS)/6_final.odb),6_final,$(if $(wildcard $(G1228_LANE_RESULTS)/4_cts.odb),4_cts,3_place))
G1228_VIEW_TREE = $(if $(filter 4_cts 6_final,$(G1228_VIEW_STAGE)),1,0)
G1228_VIEW_SPEF = $(if $(filter 6_final,$(G1228_VIEW_STAGE)),$(G1228_LANE_RESULTS)/6_final.spef)
G1228_VIEW_INPUTS = $(G1228_LANE_RESULTS)/$(G1228_VIEW_STAGE).odb $(FLOW_ROOT)/flow/scripts/write_views.tcl \
  $(FLOW_ROOT)/constraints/fpi_lane.sdc

lane-1228-views: $(G1228_LANE_VIEWS)/fpi_lane_fast.lib

$(G1228_LANE_VIEWS)/fpi_lane_fast.lib: $(G1228_VIEW_INPUTS)
	mkdir -p $(G1228_LANE_VIEWS)
	for corner in SS:slow TT:typical FF:fast; do \
	  env FLOW_HOME=$(FLOW_HOME) WRITE_VIEWS=1 SIGNOFF_MODE=func FLOW_SCAN_FREE=1 CORE_PERIOD_PS=$(G1228_PERIOD_PS) \
	    VIEW_CORNER=$${corner%%:*} VIEW_ODB=$(G1228_LANE_RESULTS)/$(G1228_VIEW_STAGE).odb \
	    VIEW_SDC=$(FLOW_ROOT)/constraints/fpi_lane.sdc VIEW_CLOCK_TREE_BUILT=$(G1228_VIEW_TREE) \
	    VIEW_SPEF=$(G1228_VIEW_SPEF) \
	    VIEW_LIB=$(G1228_LANE_VIEWS)/fpi_lane_$${corner##*:}.lib \
	    $$( [ $(G1228_VIEW_TREE) = 1 ] && echo VIEW_LATENCY=$(G1228_LANE_VIEWS)/fpi_lane_$${corner##*:}.latency ) \
	    $$( [ $${corner%%:*} = SS ] && echo VIEW_LEF=$(G1228_LANE_VIEWS)/fpi_lane.lef ) \
	    $(OPENROAD) -no_init -no_splash -exit $(FLOW_ROOT)/flow/scripts/write_views.tcl \
	    > $(G1228_LANE_VIEWS)/$${corner##*:}.log 2>&1 || { tail -5 $(G1228_LANE_VIEWS)/$${corner##*:}.log; exit 1; }; \
	  grep "^Lane" $(G1228_LANE_VIEWS)/$${corner##*:}.log; \
	done

# Top stages, on the grade's lane views and the patched sources
$(G1228_LANE_VIEWS)/fpi_lane.lef:
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) lane-1228-place lane-1228-views

top-1228-synth top-1228-floorplan top-1228-global-place top-1228-place top-1228-cts top-1228-route top-1228-final: \
  $(G1228_LANE_VIEWS)/fpi_lane.lef eco2-source

top-1228-synth:
	$(G1228_TOP_ORFS) synth

top-1228-floorplan:
	$(G1228_TOP_ORFS) floorplan

top-1228-global-place:
	$(G1228_TOP_ORFS) $(G1228_TOP_RESULTS)/3_3_place_gp.odb

top-1228-place:
	$(G1228_TOP_ORFS) place

top-1228-cts:
	$(G1228_TOP_ORFS) cts

top-1228-route:
	$(G1228_TOP_ORFS) route

top-1228-final:
	$(G1228_TOP_ORFS) finish

# CI: the grade's lane through global placement, then the flow's own gates
ci-lane-1228-place: lane-1228-global-place
	env CI_LEVEL=fpi_lane CI_ODB=$(G1228_LANE_RESULTS)/3_3_place_gp.odb \
	  CI_SDC=$(FLOW_ROOT)/constraints/fpi_lane.sdc CI_MODES="func shift" CORE_PERIOD_PS=$(G1228_PERIOD_PS) \
	  FLOW_HOME=$(FLOW_HOME) \
	  $(FLOW_ROOT)/flow/scripts/ci_checks.sh

# Floorplan and scan plan of the grade's layouts
check-floorplan-lane-1228:
	$(call check_floorplan,fpi_lane,$(G1228_LANE_CONFIG),$(G1228_LANE_RESULTS))

check-floorplan-top-1228:
	$(call check_floorplan,peregrine_fpi,$(G1228_TOP_CONFIG),$(G1228_TOP_RESULTS))

# Timing study: setup slack by path class (scripts/timing_classes.tcl) at SS
# in one mode, on a stage's database. CLASS_STAGE names the stage (3_place,
# 4_cts, 5_1_grt, 6_final); the tree counts from 4_cts on. CLASS_SPEF names
# the parasitics to read, else they are estimated from placement. The top's
# study variant takes G1228_TOP_VARIANT=study and GRADE_LANE_VIEWS in the
# environment.
CLASS_STAGE ?= 3_place
CLASS_MODE ?= func
CLASS_ONLY ?=
CLASS_SPEF ?=
G1228_STUDY := $(FLOW_ROOT)/build/study-1228
G1228_CLASS_TREE = $(if $(filter 3_%,$(CLASS_STAGE)),0,1)
.PHONY: classes-lane-1228 classes-top-1228

classes-lane-1228:
	mkdir -p $(G1228_STUDY)
	$(G1228_LANE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/timing_classes.tcl \
	  RUN_LOG_NAME_STEM=classes_$(CLASS_STAGE)_$(CLASS_MODE) SIGNOFF_MODE=$(CLASS_MODE) \
	  CLASS_LEVEL=fpi_lane CLASS_ODB=$(G1228_LANE_RESULTS)/$(CLASS_STAGE).odb \
	  CLASS_SDC=$(FLOW_ROOT)/constraints/fpi_lane.sdc CLASS_TREE=$(G1228_CLASS_TREE) \
	  'CLASS_LIB_FILES=$$(SLOW_LIB_FILES)' 'CLASS_ONLY=$(CLASS_ONLY)' CLASS_SPEF=$(CLASS_SPEF) \
	  CLASS_OUT=$(G1228_STUDY)/lane_$(CLASS_STAGE)_$(CLASS_MODE).tsv \
	  CLASS_PATHS=$(G1228_STUDY)/lane_$(CLASS_STAGE)_$(CLASS_MODE).paths

classes-top-1228:
	mkdir -p $(G1228_STUDY)
	$(G1228_TOP_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/timing_classes.tcl \
	  RUN_LOG_NAME_STEM=classes_$(CLASS_STAGE)_$(CLASS_MODE) SIGNOFF_MODE=$(CLASS_MODE) \
	  CLASS_LEVEL=peregrine_fpi CLASS_ODB=$(G1228_TOP_RESULTS)/$(CLASS_STAGE).odb \
	  CLASS_SDC=$(FLOW_ROOT)/constraints/peregrine_fpi.sdc CLASS_TREE=$(G1228_CLASS_TREE) \
	  'CLASS_LIB_FILES=$$(SLOW_LIB_FILES)' 'CLASS_ONLY=$(CLASS_ONLY)' CLASS_SPEF=$(CLASS_SPEF) \
	  CLASS_OUT=$(G1228_STUDY)/top_$(G1228_TOP_VARIANT)_$(CLASS_STAGE)_$(CLASS_MODE).tsv \
	  CLASS_PATHS=$(G1228_STUDY)/top_$(G1228_TOP_VARIANT)_$(CLASS_STAGE)_$(CLASS_MODE).paths

# The top's timing ECO stage of the grade
include $(FLOW_ROOT)/flow/peregrine_fpi_1228/eco.mk
