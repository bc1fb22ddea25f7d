# Top-level sign-off configuration
include = "signoff/peregrine_fpi.limits.toml"
design = "designs/peregrine_fpi.json"
patience = 4

[files]
synth = "build/flow/peregrine_fpi/results/asap7/peregrine_fpi/base/1_2_yosys.v"
odb = "build/flow/peregrine_fpi/results/asap7/peregrine_fpi/base/6_final.odb"
gds = "build/flow/peregrine_fpi/results/asap7/peregrine_fpi/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/peregrine_fpi.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peregrine_fpi.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fpi_sram_probe_pkg.sv", "sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fpi_lane"
lef = "build/flow/fpi_lane/views/fpi_lane.lef"
gds = "build/flow/fpi_lane/results/asap7/fpi_lane/base/6_final.gds"
lib = { slow = "build/flow/fpi_lane/views/fpi_lane_slow.lib", fast = "build/flow/fpi_lane/views/fpi_lane_fast.lib", typical = "build/flow/fpi_lane/views/fpi_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) between chain links of the half or quarter clock and the core clock, added by the scan stitch"
