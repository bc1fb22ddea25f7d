# Timing ECO stage of the top, speed grade 1228
#
#   make top-1228-eco           the stage on the grade's routed base top, always
#   make top-1228-eco-layout    the same, only when one of its inputs changed
#
# The stage repairs hold on the routed base 6_final.odb with
# flow/peregrine_fpi_1228/eco_modes.tcl and writes the eco variant beside
# it. The top's SDC can hold one mode a session (a port's referenced input
# delay can't be read twice), and func mode one corner a session, so each
# mode and corner is repaired in a session of its own, as ECO 1 does, and
# the changes of all four are routed once:
#
#   repair   func FF, func SS, shift FF, shift SS    6_0_eco_MODE_CORNER.odb
#   route    func SS                                 6_1_fill.odb and .sdc
#   ORFS's do-6_report do-gds                        6_final.odb, .spef, .gds, ...
#   check    func FF, shift SS, shift FF             timing of the final layout

G1228_ECO_VARIANT ?= eco
G1228_ECO_SOURCE ?= $(G1228_TOP_WORK)/results/asap7/peregrine_fpi/base
G1228_ECO_RESULTS = $(G1228_TOP_WORK)/results/asap7/peregrine_fpi/$(G1228_ECO_VARIANT)
G1228_ECO_RECORD = $(G1228_ECO_RESULTS)/eco_record
G1228_ECO_TCL := $(FLOW_ROOT)/flow/peregrine_fpi_1228/eco_modes.tcl
G1228_ECO_SDC := $(FLOW_ROOT)/constraints/peregrine_fpi.sdc
# Threads are pinned, so that the layout repeats exactly
G1228_ECO_CORES := 4

# Margins in ps
# Flat timing of the hierarchy (flat-1228-1) read dac_skew_err[14] at
# -7.6 ps in shift mode at SS, where sign-off read +3.8 (top-1228-1): its
# sessions take the port's reference from the mean over the lanes' flops too.
# The ECO's session, with both corners, read +5.3 there, so the flat figure
# lies 12.9 ps below the session's. The margin adds 3 ps for the change of
# the repaired nets from placement estimate to extraction.
G1228_ECO_HOLD_MARGIN ?= 16
# Hold buffers may not take a path below the top's worst setup (+10.7 ps)
G1228_ECO_SETUP_MARGIN ?= 10
# Slew and capacitance margin of the SS repair, in percent of each limit
G1228_ECO_SLEW_MARGIN ?= 5
# The kit's delay cells (HB*xp67) are barred by DONT_USE_CELLS
G1228_ECO_HOLD_CELL ?= BUFx2_ASAP7_75t_R
G1228_ECO_ANTENNA_ROUNDS ?= 3

G1228_ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(G1228_TOP_CONFIG) WORK_HOME=$(G1228_TOP_WORK) \
  FLOW_VARIANT=$(G1228_ECO_VARIANT) NUM_CORES=$(G1228_ECO_CORES) FLOW_SCAN_FREE=0

# g1228_eco_step: step, mode, corner, database in, database out, SPEF
define g1228_eco_step
	env ECO_STEP=$(1) ECO_CORNER=$(3) ECO_ODB=$(4) ECO_OUT=$(5) ECO_SPEF=$(6) ECO_SDC=$(G1228_ECO_SDC) \
	  ECO_START=$(G1228_ECO_SOURCE)/6_final.odb ECO_RECORD=$(G1228_ECO_RECORD) \
	  ECO_SETUP_MARGIN=$(G1228_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(G1228_ECO_HOLD_MARGIN) \
	  ECO_SLEW_MARGIN=$(G1228_ECO_SLEW_MARGIN) \
	  ECO_HOLD_CELL=$(G1228_ECO_HOLD_CELL) ECO_ANTENNA_ROUNDS=$(G1228_ECO_ANTENNA_ROUNDS) \
	  $(G1228_ECO_ORFS) SIGNOFF_MODE=$(2) run RUN_SCRIPT=$(G1228_ECO_TCL) RUN_LOG_NAME_STEM=6_0_eco_$(1)_$(2)_$(3)
endef

G1228_ECO_BASE_SPEF = $(G1228_ECO_SOURCE)/6_final.spef

.PHONY: top-1228-eco top-1228-eco-layout

top-1228-eco:
	rm -f $(G1228_ECO_RESULTS)/6_0_eco_func_fast.odb
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) top-1228-eco-layout

top-1228-eco-layout: $(G1228_ECO_RECORD)/checked

# Repair each mode and corner on the routed base, with the base's extraction
$(G1228_ECO_RESULTS)/6_0_eco_func_fast.odb: $(G1228_ECO_SOURCE)/6_final.odb $(G1228_ECO_BASE_SPEF) \
    $(G1228_ECO_TCL) $(G1228_ECO_SDC) $(FLOW_ROOT)/flow/peregrine_fpi_1228/eco.mk
	mkdir -p $(G1228_ECO_RECORD)
	rm -f $(G1228_ECO_RECORD)/*
	$(call g1228_eco_step,repair,func,fast,$<,$@,$(G1228_ECO_BASE_SPEF))

$(G1228_ECO_RESULTS)/6_0_eco_func_slow.odb: $(G1228_ECO_RESULTS)/6_0_eco_func_fast.odb
	$(call g1228_eco_step,repair,func,slow,$<,$@,$(G1228_ECO_BASE_SPEF))

$(G1228_ECO_RESULTS)/6_0_eco_shift_fast.odb: $(G1228_ECO_RESULTS)/6_0_eco_func_slow.odb
	$(call g1228_eco_step,repair,shift,fast,$<,$@,$(G1228_ECO_BASE_SPEF))

$(G1228_ECO_RESULTS)/6_0_eco_shift_slow.odb: $(G1228_ECO_RESULTS)/6_0_eco_shift_fast.odb
	$(call g1228_eco_step,repair,shift,slow,$<,$@,$(G1228_ECO_BASE_SPEF))

# Route the repairs, then the final views and GDS
$(G1228_ECO_RESULTS)/6_1_fill.odb: $(G1228_ECO_RESULTS)/6_0_eco_shift_slow.odb
	$(call g1228_eco_step,route,func,slow,$<,,$(G1228_ECO_BASE_SPEF))

$(G1228_ECO_RESULTS)/6_final.odb: $(G1228_ECO_RESULTS)/6_1_fill.odb
	$(G1228_ECO_ORFS) do-6_report do-gds
	cp $(G1228_ECO_RESULTS)/6_1_fill.sdc $(G1228_ECO_RESULTS)/6_final.sdc

# Time the final layout at the other modes and corners
$(G1228_ECO_RECORD)/checked: $(G1228_ECO_RESULTS)/6_final.odb
	$(call g1228_eco_step,check,func,fast,$<,,$(G1228_ECO_RESULTS)/6_final.spef)
	$(call g1228_eco_step,check,shift,slow,$<,,$(G1228_ECO_RESULTS)/6_final.spef)
	$(call g1228_eco_step,check,shift,fast,$<,,$(G1228_ECO_RESULTS)/6_final.spef)
	touch $@
