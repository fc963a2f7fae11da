# Margins that no layout can meet

# Leave less than the clock-to-output time for setup, and demand more hold than any path has
set_clock_uncertainty -setup 7.2 [get_clocks core_clk]
set_clock_uncertainty -hold 3.0 [get_clocks rxclk]
