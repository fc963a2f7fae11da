# Top level limits, from the Lowick-FRX specification.
kind = "block"
kit = "ihp-sg13g2"

# planned size 16,000 cells at the top level; the ceiling is twice that
cells = 32000

[limits]
# the top's share of the 3% static drop; the lane takes the rest
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# scan shift: every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# core clock, 150 MHz speed grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.6667
uncertainty_ns = [0.05, 0.2]

# recovered clocks, 125 MHz + 100 ppm
[[timing.clock]]
name = "rxclk*"
modes = ["func"]
period_ns = 7.9992
uncertainty_ns = [0.05, 0.24]

# register port clock, 40 MHz
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# PHY words and K flags, timed from rxclkN at the pin since the PHY abuts the block
[[timing.port]]
name = ["rx*_data", "rx*_k"]
modes = ["func"]
input_ns = [0.0, 3.2]
against = "pin"
driver = "sg13g2_buf_4"

# egress stream
[[timing.port]]
name = ["egress_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 30.0

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 30.0

# scan ports outside shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 30.0

# clocks and resets
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 30.0

# scan shift: a quarter of the 40 ns period for the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 30.0

# sustained full load on all four lanes
[[goal]]
figure = "bench_egress_gbps"
min = 15.9

# outline at RTL freeze: 3,533.16 x 1,958.04 um, sized for 50% starting utilization of the top's own area
[[goal]]
figure = "die_area_um2"
max = 6950000

# block power with its four lanes, typical corner, on the bench's workload at 150 MHz: release 3.0 less 27%
[[goal]]
figure = "power_mw"
max = 115.0
