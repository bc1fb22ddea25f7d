# Peregrine-FPI build

SHELL := bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
export TMPDIR := /tmp

include flow/flow.mk

.PHONY: all ci test cases model-test bench bench-lane mutants mutants-lane
.PHONY: signoff-early-lane signoff-early-top lock signoff handoff utilization

all: bench

# Test command: the checks that CI runs
ci test:
	scripts/ci.sh

# Test inputs from the reference model
cases:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model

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

# Constraints and taps before routing
signoff-early-lane:
	$(SIGNOFF) run signoff/fpi_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early-lane

signoff-early-top:
	$(SIGNOFF) run signoff/peregrine_fpi.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_JOBS) --out build/signoff/early-top

# Every level to GDS, the sign-off command and the own checks
signoff:
	scripts/signoff.sh

# Utilization and SLVT share of both levels' final layouts
utilization:
	$(OPENROAD) -no_init -no_splash -exit scripts/utilization.tcl

# Hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC of each level
HANDOFF := build/handoff
handoff:
	mkdir -p $(HANDOFF)/fpi_lane $(HANDOFF)/peregrine_fpi
	cp $(LANE_VIEW_RESULTS)/6_final.gds $(LANE_VIEW_RESULTS)/6_final.v $(LANE_VIEW_RESULTS)/6_final.spef \
	  $(LANE_VIEW_RESULTS)/6_final.sdc $(LANE_VIEWS)/fpi_lane.lef $(LANE_VIEWS)/fpi_lane_*.lib \
	  constraints/fpi_lane.sdc $(HANDOFF)/fpi_lane/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
	  $(TOP_RESULTS)/6_final.sdc constraints/peregrine_fpi.sdc $(HANDOFF)/peregrine_fpi/
	ls -l $(HANDOFF)/*
