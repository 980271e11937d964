# The specification's core-clock setup uncertainty of 36.6 ps is kept at 850 MHz,
# 1.3 ps above 3% of the shorter period.
set_clock_uncertainty -setup 36.6 [get_clocks clk]
