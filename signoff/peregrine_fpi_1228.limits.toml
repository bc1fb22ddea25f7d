# Peregrine-FPI top level: limits from the block specification, speed grade 1228 (core 1.2288 GHz)
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the 16,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% static drop; the lanes hold 2.0%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"                      # the specification's targets are at SS, 0.63 V, 100 C
macro_mw.fakeregfile_128x64 = 3.0  # 3 mW for each SRAM

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.813802
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.627604
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 3.255208
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "clk_pcs"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# Scan shift at 200 MHz, dividers bypassed
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_pcs"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "clk_ctrl"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

# Port budgets, functional mode
[[timing.port]]
name = ["dac_data", "dac_sync"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["pcs_data", "pcs_valid", "pcs_sof"]
modes = ["func"]
input_ns = [0.0, 1.150]

[[timing.port]]
name = ["dac_skew_err"]
modes = ["func"]
input_ns = [0.0, 1.775]

[[timing.port]]
name = ["ctrl_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every other port, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Goals measured by the testbench
[[goal]]
figure = "bench_dac_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_read_to_dac_cycles"
max = 22

# Outline at the grade's RTL freeze: 52% starting utilization with eight lanes and twelve SRAMs gives 86,964 um2
[[goal]]
figure = "die_area_um2"
max = 87400.0
