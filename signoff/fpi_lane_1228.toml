# Lane partition sign-off configuration, speed grade 1228
include = "signoff/fpi_lane_1228.limits.toml"
design = "designs/fpi_lane_1228.json"

# The half clock is divided from the core clock at the top, so the two keep a fixed phase
related_clocks = [["clk_core", "clk_half"]]

[files]
synth = "build/flow/fpi_lane_1228/results/asap7/fpi_lane/base/1_2_yosys.v"
odb = "build/flow/fpi_lane_1228/results/asap7/fpi_lane/base/6_final.odb"
gds = "build/flow/fpi_lane_1228/results/asap7/fpi_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fpi_lane.sdc"]
vars = { CORE_PERIOD_PS = "813.802" }

[[mode]]
name = "shift"
sdc = ["constraints/fpi_lane.sdc"]
vars = { CORE_PERIOD_PS = "813.802" }

# Lane boundary budgets: the lane keeps the shares of release 1.x in picoseconds, 133 ps on
# every core port and on rst_half_n, which the top launches on clk_core, and 443.892 ps on the
# half ports that the top launches on clk_half. The top takes the rest of the shorter period.
# Inputs count on 40 ps of the launching register and the top's route for hold, at every
# corner and in both modes; the top's timing on the lane's views holds each path to it.
[[timing.port]]
name = ["smp_win", "bank_sel", "nbr_in", "rst_core_n", "rst_half_n"]
modes = ["func"]
input_ns = [0.040, 0.680802]

[[timing.port]]
name = ["br_out", "dac_out"]
modes = ["func"]
output_ns = [0.0, 0.680802]

[[timing.port]]
name = ["coef_we", "coef_bank", "coef_tap", "coef_data", "trim_coef"]
modes = ["func"]
input_ns = [0.040, 1.183712]

# Shift mode keeps 40% of the period each way, and the same 40 ps for hold on functional inputs
[[timing.port]]
name = ["smp_win", "bank_sel", "nbr_in", "rst_core_n", "coef_we", "coef_bank", "coef_tap", "coef_data", "trim_coef", "rst_half_n"]
modes = ["shift"]
input_ns = [0.040, 2.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# The SRAMs lie outside the lane; the bench, which tests the lane where it stands, needs their model
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fpi_sram_probe_pkg.sv", "sim/fakeregfile_128x64.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) between chain links of the half or quarter clock and the core clock, added by the scan stitch"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no clock mux or reset bypass of its own; its clocks and resets are switched at the top, and the port keeps the lane's test ports the same as the plan's"
