# ECO 1: integrator preset, on the routed top of release 1.1
#
#   make eco1-source     the frozen sources with eco/*.patch applied, in build/eco1/src
#   make eco1-synth      the patched RTL through the top's own synthesis settings
#   make eco1            the ECO stage on the top's routed database, then its GDS

PYTHON ?= python3
ECO1_SOURCE := $(FLOW_ROOT)/build/eco1/src
ECO1_PATCHES := $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))
ECO1_TREES := rtl tb model sim
ECO1_RESULTS = $(TOP_WORK)/results/asap7/peregrine_fpi/eco1

# The top's Verilog list of config.mk, taken from the patched copy
ECO1_VERILOG = $(ECO1_SOURCE)/rtl/fpi_pkg.sv \
               $(sort $(wildcard $(ECO1_SOURCE)/rtl/cells/*.sv)) \
               $(sort $(wildcard $(ECO1_SOURCE)/rtl/top/*.sv)) \
               $(sort $(wildcard $(ECO1_SOURCE)/rtl/lane/*.sv))

ECO1_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco1 'VERILOG_FILES=$(ECO1_VERILOG)'

.PHONY: eco1-source eco1-synth eco1-plan eco1

# Copy the frozen trees and apply the patches
# Only files whose content changed are rewritten, so that later stages are
# redone by content, not by date.
eco1-source:
	tmp=$$(mktemp -d $(FLOW_ROOT)/build/eco1-source.XXXXXX) && \
	cp -r $(addprefix $(FLOW_ROOT)/,$(ECO1_TREES)) $$tmp/ && \
	find $$tmp -name __pycache__ -prune -exec rm -rf {} + && \
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $${patch#$(FLOW_ROOT)/}"; \
	  patch -p1 -s -N -d $$tmp -i $$patch || { rm -rf $$tmp; exit 1; }; \
	done && \
	if find $$tmp -name '*.orig' -o -name '*.rej' | grep .; then rm -rf $$tmp; exit 1; fi && \
	mkdir -p $(ECO1_SOURCE) && \
	rsync -r --checksum --delete $$tmp/ $(ECO1_SOURCE)/ && \
	rm -rf $$tmp

eco1-synth: eco1-source
	$(ECO1_ORFS) synth

# ECO stage on release 1.1's routed top (make top-eco's layout)
# Each step writes a database of its own, so that a step whose inputs keep
# their content is not run again. Threads are pinned, so that the layout
# repeats exactly.
ECO1_START ?= $(TOP_ECO_RESULTS)/6_final.odb
ECO1_RECORD = $(ECO1_RESULTS)/record
ECO1_CORES ?= 8
ECO1_WINDOW ?= 3.0
ECO1_SETUP_MARGIN ?= 5
ECO1_HOLD_MARGIN ?= 10
ECO1_EXPECT ?= u_skew_loop.skew_acc*
ECO1_ISOLATION_CELL ?= BUFx2_ASAP7_75t_R
ECO1_ISOLATE_BELOW ?= 100
ECO1_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(ECO1_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
               $(ECO1_NLDM)/fakeregfile_128x64.lib $(LANE_VIEWS)/fpi_lane_slow.lib
ECO1_TCL = $(FLOW_ROOT)/flow/scripts/eco1.tcl
ECO1_SDC = $(FLOW_ROOT)/constraints/peregrine_fpi.sdc

eco1_step = env ECO1_STEP=$(1) ECO1_ODB=$(3) ECO1_OUT=$(4) ECO1_SDC=$(ECO1_SDC) \
  ECO1_RECORD=$(ECO1_RECORD) ECO1_PLAN=$(ECO1_RESULTS)/eco1_plan.tcl ECO1_WINDOW=$(ECO1_WINDOW) \
  ECO1_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO1_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) ECO1_START=$(ECO1_START) \
  ECO1_ISOLATION_CELL=$(ECO1_ISOLATION_CELL) ECO1_ISOLATE_BELOW=$(ECO1_ISOLATE_BELOW) \
  $(ECO1_ORFS) NUM_CORES=$(ECO1_CORES) SIGNOFF_MODE=$(2) run RUN_SCRIPT=$(ECO1_TCL) RUN_LOG_NAME_STEM=6_0_eco1_$(1)

# Plan the change: the registers whose next state differs and their new cones
# A plan equal to the last one keeps its date, so the steps after it stand.
$(ECO1_RESULTS)/eco1_plan.tcl: $(ECO1_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v $(FLOW_ROOT)/scripts/eco_cones.py
	$(PYTHON) $(FLOW_ROOT)/scripts/eco_cones.py --base $(TOP_RESULTS)/1_2_yosys.v --new $(ECO1_RESULTS)/1_2_yosys.v \
	  --liberty $(ECO1_LIBERTY) --expect '$(ECO1_EXPECT)' --work $(ECO1_RESULTS)/cones \
	  --plan $@.new > $(ECO1_RESULTS)/eco1_plan.log 2>&1 || { tail -5 $(ECO1_RESULTS)/eco1_plan.log; exit 1; }
	grep -v "eco_cones: changed" $(ECO1_RESULTS)/eco1_plan.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Edit, place and repair in func mode; repair in shift mode; route
$(ECO1_RESULTS)/6_0_eco1_edit.odb: $(ECO1_RESULTS)/eco1_plan.tcl $(ECO1_START) $(ECO1_TCL) $(ECO1_SDC)
	$(call eco1_step,edit,func,$(ECO1_START),$@)

$(ECO1_RESULTS)/6_0_eco1_repair.odb: $(ECO1_RESULTS)/6_0_eco1_edit.odb
	$(call eco1_step,repair,shift,$<,$@)

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/6_0_eco1_repair.odb
	$(call eco1_step,route,func,$<,$@)
	cat $(ECO1_RECORD)/added.txt $(ECO1_RECORD)/repair_added_func.txt $(ECO1_RECORD)/repair_added_shift.txt \
	  | grep . > $(ECO1_RECORD)/added_all.txt

# Unchanged endpoints behind the shared nets against the start, each mode
# and corner in a session of its own: with placement parasitics after the
# repair, and with the stage's extraction after routing, where an endpoint
# below 100 ps at the start may lose no more than 10 ps
ECO1_COMPARE = $(PYTHON) $(FLOW_ROOT)/scripts/eco1_compare.py --start $(ECO1_START) \
  --nets $(ECO1_RECORD)/shared_nets.txt --changed $(ECO1_RECORD)/endpoints.txt --sdc $(ECO1_SDC) \
  --lib-dir $(ECO1_NLDM) --sram-lib $(ECO1_NLDM)/fakeregfile_128x64.lib --lane-views $(LANE_VIEWS) \
  --openroad $(OPENROAD) --jobs $(ECO1_CORES)

$(ECO1_RECORD)/compare_placed.txt: $(ECO1_RESULTS)/6_0_eco1_repair.odb $(FLOW_ROOT)/scripts/eco1_compare.py \
    $(FLOW_ROOT)/flow/scripts/eco1_compare.tcl
	$(ECO1_COMPARE) --label "placement parasitics after the repair" --eco $< \
	  --work $(ECO1_RESULTS)/compare_placed --report $@.new
	mv $@.new $@

$(ECO1_RECORD)/compare_routed.txt: $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RECORD)/compare_placed.txt
	$(ECO1_COMPARE) --label "extraction after routing" --eco $< \
	  --start-spef $(TOP_ECO_RESULTS)/6_final.spef --eco-spef $(TOP_WORK)/objects/asap7/peregrine_fpi/eco1/eco1.spef \
	  --work $(ECO1_RESULTS)/compare_routed --report $@.new --stop
	mv $@.new $@

# The cells of DONT_USE_CELLS in the layout, by origin
$(ECO1_RECORD)/dont_use_cells.txt: $(ECO1_RESULTS)/6_1_fill.odb $(FLOW_ROOT)/flow/scripts/eco1_cells.tcl
	env CELLS_ODB=$< CELLS_START=$(ECO1_START) CELLS_ADDED=$(ECO1_RECORD)/added_all.txt CELLS_OUT=$@.new \
	  'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_ROOT)/flow/scripts/eco1_cells.tcl
	mv $@.new $@

# The final database, netlist, SPEF and GDS, as for the base layout
$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RECORD)/compare_routed.txt \
    $(ECO1_RECORD)/dont_use_cells.txt
	$(ECO1_ORFS) do-6_report do-gds
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc

eco1-plan: eco1-synth
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk $(ECO1_RESULTS)/eco1_plan.tcl

# The sign-off configuration must list exactly the cells that the stage removed
eco1: eco1-plan
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk $(ECO1_RESULTS)/6_final.odb
	$(PYTHON) $(FLOW_ROOT)/scripts/frozen_except.py $(FLOW_ROOT)/signoff/peregrine_fpi_eco1.toml \
	  --record $(ECO1_RECORD) --check

# Registers that the sign-off command's equivalence check leaves undecided on
# the ECO layout, compared here by BDDs against the same synthesized netlist
ECO1_POINTS ?= $(FLOW_ROOT)/build/signoff/peregrine_fpi_eco1/equiv/points.txt
ECO1_LAYOUT_NETLIST ?= $(FLOW_ROOT)/build/signoff/peregrine_fpi_eco1/layout/final.v
.PHONY: eco1-undecided
eco1-undecided:
	test -s $(ECO1_POINTS) || { echo "eco1-undecided: no $(ECO1_POINTS); run the ECO top's sign-off first"; exit 1; }
	test -s $(ECO1_LAYOUT_NETLIST) || { echo "eco1-undecided: no $(ECO1_LAYOUT_NETLIST)"; exit 1; }
	points=$$(awk '$$1 == "undecided" && $$2 == "registers" {print $$3 "/D"}' $(ECO1_POINTS)); \
	if [ -z "$$points" ]; then echo "eco1-undecided: the equivalence check leaves nothing undecided"; exit 0; fi; \
	echo "eco1-undecided: $$(echo $$points | wc -w) registers undecided by the sign-off command"; \
	$(PYTHON) $(FLOW_ROOT)/scripts/eco_cones.py --compare-only --base $(ECO1_LAYOUT_NETLIST) \
	  --new $(ECO1_RESULTS)/1_2_yosys.v --liberty $(ECO1_LIBERTY) --work $(ECO1_RESULTS)/undecided --only $$points
