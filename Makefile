# Peregrine-FPI build

SHELL := bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
export TMPDIR := /tmp

include flow/flow.mk
include flow/grade1228.mk

.PHONY: all ci test cases model-test model-test-eco1 bench bench-lane bench-eco1 mutants mutants-lane mutants-eco1 preset-probe
.PHONY: bench-eco2 mutants-eco2 signoff-early-top-eco2
.PHONY: signoff-early-lane signoff-early-top lock signoff handoff utilization layout-picture

all: bench

# Test command: the checks that CI runs
ci test:
	scripts/ci.sh

# Test inputs from the reference model
CASES_OUT ?= tests/cases
cases:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py --out $(CASES_OUT)

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model

# The patched model of ECO 1, on the committed test inputs
model-test-eco1: eco1-source
	cd build/eco1/src && FPI_CASES=$(CURDIR)/tests/cases PYTHONDONTWRITEBYTECODE=1 \
	  $(PYTHON) -m pytest -q -p no:cacheprovider model

lock:
	$(SIGNOFF) lock

# Testbench and mutants under the sign-off command
bench:
	$(SIGNOFF) run signoff/peregrine_fpi.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench-top

bench-lane:
	$(SIGNOFF) run signoff/fpi_lane.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench-lane

mutants:
	$(SIGNOFF) run signoff/peregrine_fpi.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants-top

mutants-lane:
	$(SIGNOFF) run signoff/fpi_lane.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants-lane

# The same on the patched design of ECO 1
bench-eco1: eco1-source
	$(SIGNOFF) run signoff/peregrine_fpi_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench-eco1

mutants-eco1: eco1-source
	$(SIGNOFF) run signoff/peregrine_fpi_eco1.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants-eco1

# The same on release 1.4, with ECO 1 and ECO 2
bench-eco2: eco2-source
	$(SIGNOFF) run signoff/peregrine_fpi_eco2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench-eco2

mutants-eco2: eco2-source
	$(SIGNOFF) run signoff/peregrine_fpi_eco2.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants-eco2

# The preset test on the patched RTL, with the integrator watched from inside;
# outside sign-off, whose bench may not reach into the design
preset-probe: eco2-source
	PRESET_PROBE_JOBS=$(SIGNOFF_JOBS) scripts/preset_probe.sh

# Constraints and taps before routing
signoff-early-lane:
	$(SIGNOFF) run signoff/fpi_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early-lane

signoff-early-top:
	$(SIGNOFF) run signoff/peregrine_fpi.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_JOBS) --out build/signoff/early-top

EARLY_TOP_ECO2_OUT ?= build/signoff/early-top-eco2
signoff-early-top-eco2:
	$(SIGNOFF) run signoff/peregrine_fpi_eco2.toml --early $(ECO2_TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_JOBS) \
	  --out $(EARLY_TOP_ECO2_OUT)

# The same on speed grade 1228
.PHONY: signoff-early-lane-1228 signoff-early-top-1228 signoff-1228
EARLY_LANE_1228_OUT ?= build/signoff/early-lane-1228
EARLY_TOP_1228_OUT ?= build/signoff/early-top-1228
signoff-early-lane-1228:
	$(SIGNOFF) run signoff/fpi_lane_1228.toml --early $(G1228_LANE_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) \
	  --out $(EARLY_LANE_1228_OUT)

signoff-early-top-1228:
	$(SIGNOFF) run signoff/peregrine_fpi_1228.toml --early $(G1228_TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_JOBS) \
	  --out $(EARLY_TOP_1228_OUT)

# Every level to GDS, the sign-off command and the own checks
signoff:
	scripts/signoff.sh

# Speed grade 1228 to GDS at both levels, the sign-off command and the own
# checks
signoff-1228:
	scripts/signoff_1228.sh

# Picture of the routed top: lane row, SRAM row, DAC register row, routed
# clock wires, and the cells that PICTURE_MARK lists (one instance a line)
PICTURE_ODB ?= $(ECO2_BALANCE_RESULTS)/6_final.odb
PICTURE_MARK ?=
PICTURE_OUT ?= build/pictures
layout-picture:
	mkdir -p $(PICTURE_OUT)
	env PICTURE_ODB=$(PICTURE_ODB) PICTURE_SVG=$(PICTURE_OUT)/top.svg PICTURE_MARK=$(PICTURE_MARK) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl
	convert -font DejaVu-Sans $(PICTURE_OUT)/top.svg -colors 256 $(PICTURE_OUT)/top.png

# Utilization and SLVT share of both levels' final layouts
utilization:
	$(OPENROAD) -no_init -no_splash -exit scripts/utilization.tcl

# Hand-off views of each level and their check against the layout
# The top's views are release 1.4's (make top-eco2-balance).
# The top's timing models of every corner are written on the SRAM's only
# Liberty view, which is typical (0.7 V, 25 C). The flat timing reports come
# from scripts/clock_figures.py --run, which make signoff runs first.
HANDOFF ?= build/handoff
HANDOFF_LANE_RESULTS ?= $(LANE_VIEW_RESULTS)
HANDOFF_TOP_RESULTS ?= $(ECO2_BALANCE_RESULTS)
HANDOFF_LANE_VIEWS ?= $(LANE_VIEWS)
HANDOFF_FLAT_REPORTS ?= build/flat_timing_eco2
handoff:
	env HANDOFF_OUT=$(HANDOFF) HANDOFF_LANE_RESULTS=$(HANDOFF_LANE_RESULTS) \
	  HANDOFF_TOP_RESULTS=$(HANDOFF_TOP_RESULTS) HANDOFF_LANE_VIEWS=$(HANDOFF_LANE_VIEWS) \
	  HANDOFF_FLAT_REPORTS=$(HANDOFF_FLAT_REPORTS) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) \
	  scripts/handoff.sh

# Hand-off views of speed grade 1228, at its core period
# The top's views come from its timing ECO stage. Until that layout exists,
# point HANDOFF_1228_TOP_RESULTS at $(G1228_TOP_RESULTS) and keep
# HANDOFF_1228_FLAT_REPORTS on the flat timing of the same layouts.
.PHONY: handoff-1228
HANDOFF_1228 ?= build/handoff-1228
HANDOFF_1228_LANE_RESULTS ?= $(G1228_LANE_RESULTS)
HANDOFF_1228_TOP_RESULTS ?= $(G1228_TOP_WORK)/results/asap7/peregrine_fpi/eco
HANDOFF_1228_LANE_VIEWS ?= $(G1228_LANE_VIEWS)
HANDOFF_1228_FLAT_REPORTS ?= build/flat_timing_1228
handoff-1228:
	env HANDOFF_OUT=$(HANDOFF_1228) HANDOFF_LANE_RESULTS=$(HANDOFF_1228_LANE_RESULTS) \
	  HANDOFF_TOP_RESULTS=$(HANDOFF_1228_TOP_RESULTS) HANDOFF_LANE_VIEWS=$(HANDOFF_1228_LANE_VIEWS) \
	  HANDOFF_FLAT_REPORTS=$(HANDOFF_1228_FLAT_REPORTS) HANDOFF_GRADE=1228 HANDOFF_PERIOD_PS=$(G1228_PERIOD_PS) \
	  FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) \
	  scripts/handoff.sh
