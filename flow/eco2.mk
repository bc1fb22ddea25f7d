# ECO 2: reset notices taken at an edge of the receiving clock, and the skew
# loop's step enable taken beside its step (eco/eco2/*.patch)
#
#   make eco2-source        release 1.3's sources (make eco1-source) with
#                           eco/eco2/*.patch applied, in build/eco2/src
#   make top-eco2-final     release 1.4's top, laid out anew on those sources
#                           and the release's lane views, in
#                           build/flow/peregrine_fpi_eco2 (variant base)
#   make top-eco2-eco-layout
#                           release 1.1's timing ECO stage (flow/eco.mk) on that
#                           layout (variant eco)
#   make top-eco2-balance   the lane trunk balance on the ECO stage's layout
#                           (variant balance), which the sign-off
#                           configuration signoff/peregrine_fpi_eco2.toml names
#
# Any top-* target of flow/flow.mk runs on release 1.4's top as top-eco2-*.
# Speed grade 1228 reads the same sources.

ECO2_SOURCE := $(FLOW_ROOT)/build/eco2/src
ECO2_PATCHES := $(sort $(wildcard $(FLOW_ROOT)/eco/eco2/*.patch))
ECO2_TOP_CONFIG := $(FLOW_ROOT)/flow/peregrine_fpi_eco2/config.mk
ECO2_TOP_WORK := $(FLOW_BUILD)/peregrine_fpi_eco2
ECO2_TOP_RESULTS := $(ECO2_TOP_WORK)/results/asap7/peregrine_fpi/base
ECO2_TOP_ECO_RESULTS := $(ECO2_TOP_WORK)/results/asap7/peregrine_fpi/eco

.PHONY: eco2-source

# Copy ECO 1's patched trees and apply ECO 2's patches
# Only files whose content changed are rewritten, so that later stages are
# redone by content, not by date.
eco2-source: eco1-source
	tmp=$$(mktemp -d $(FLOW_ROOT)/build/eco2-source.XXXXXX) && \
	cp -r $(addprefix $(ECO1_SOURCE)/,$(ECO1_TREES)) $$tmp/ && \
	find $$tmp -name __pycache__ -prune -exec rm -rf {} + && \
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $${patch#$(FLOW_ROOT)/}"; \
	  patch -p1 -s -N -d $$tmp -i $$patch || { rm -rf $$tmp; exit 1; }; \
	done && \
	if find $$tmp -name '*.orig' -o -name '*.rej' | grep .; then rm -rf $$tmp; exit 1; fi && \
	mkdir -p $(ECO2_SOURCE) && \
	rsync -r --checksum --delete $$tmp/ $(ECO2_SOURCE)/ && \
	rm -rf $$tmp

# Release 1.4's top: the targets of flow/flow.mk and flow/eco.mk with the
# top's configuration and build folder of its own
top-eco2-%: eco2-source $(LANE_VIEWS)/fpi_lane.lef
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk top-$* \
	  TOP_CONFIG=$(ECO2_TOP_CONFIG) TOP_WORK=$(ECO2_TOP_WORK)

# Lane trunk balance on the routed top after the timing ECO stage
# The west half and pair buffers of the core and half trunks take the
# regular threshold, which adds about 22 ps to lanes 0 to 3 at SS and makes
# up the later arrival of lanes 4 to 7 (signoff-eco2-1, top-eco2-2). The
# footprints stay, so routing is kept, and ORFS's report and GDS steps make
# the final files of the balance variant.
ECO2_BALANCE_RESULTS := $(ECO2_TOP_WORK)/results/asap7/peregrine_fpi/balance
ECO2_BALANCE_TCL := $(FLOW_ROOT)/flow/peregrine_fpi_eco2/trunk_balance.tcl
ECO2_BALANCE_CELLS := clk_core_trunk_half_0 clk_core_trunk_pair_0 clk_core_trunk_pair_2 \
                      clk_half_trunk_half_0 clk_half_trunk_pair_0 clk_half_trunk_pair_2
ECO2_BALANCE_ORFS = $(ORFS) DESIGN_CONFIG=$(ECO2_TOP_CONFIG) WORK_HOME=$(ECO2_TOP_WORK) FLOW_VARIANT=balance

.PHONY: top-eco2-balance
top-eco2-balance: $(ECO2_BALANCE_RESULTS)/6_final.odb

$(ECO2_BALANCE_RESULTS)/6_final.odb: $(ECO2_TOP_ECO_RESULTS)/6_final.odb $(ECO2_BALANCE_TCL) $(FLOW_ROOT)/flow/eco2.mk
	mkdir -p $(ECO2_BALANCE_RESULTS)
	env BALANCE_ODB=$< 'BALANCE_CELLS=$(ECO2_BALANCE_CELLS)' BALANCE_THRESHOLD=R \
	  $(ECO2_BALANCE_ORFS) run RUN_SCRIPT=$(ECO2_BALANCE_TCL) RUN_LOG_NAME_STEM=6_0_balance
	cp $(ECO2_TOP_ECO_RESULTS)/6_final.sdc $(ECO2_BALANCE_RESULTS)/6_1_fill.sdc
	$(ECO2_BALANCE_ORFS) do-6_report do-gds
	cp $(ECO2_BALANCE_RESULTS)/6_1_fill.sdc $(ECO2_BALANCE_RESULTS)/6_final.sdc
