# Lane partition limits, from the Lowick-FRX specification.
kind = "block"
kit = "ihp-sg13g2"

# planned size 15,000 cells; the ceiling is twice that
cells = 30000

[limits]
# the lane's share of the 3% static drop; the top takes the rest
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Gray pointer buses: datapath at most 4.0 ns
max_delay_ns = 4.0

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

# recovered clock, 125 MHz + 100 ppm
[[timing.clock]]
name = "rxclk*"
modes = ["func"]
period_ns = 7.9992
uncertainty_ns = [0.05, 0.24]

# outline at RTL freeze: 852.48 x 1,081.08 um, sized for 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 930000

# lane power, typical corner, on the bench's workload at 150 MHz: release 3.0 less 10%
[[goal]]
figure = "power_mw"
max = 17.5
