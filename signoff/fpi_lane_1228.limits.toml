# Peregrine-FPI lane partition: limits from the block specification, speed grade 1228 (core 1.2288 GHz)
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the 25,000-cell estimate of one lane

[limits]
ir_drop_pct = 2.0                  # the lane's share of the 3% static drop; the top holds 1.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"                      # the specification's targets are at SS, 0.63 V, 100 C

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

# Scan shift at 200 MHz, dividers bypassed
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.040]

# Outline at the grade's RTL freeze: 58% starting utilization on the frozen netlist gives 4,899 um2
[[goal]]
figure = "die_area_um2"
max = 4925.0
