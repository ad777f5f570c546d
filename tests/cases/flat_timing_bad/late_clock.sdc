# The corner clock reaches the pin 700 ps late, and setup loses a whole period to uncertainty.
set_clock_latency -source 700 [get_clocks clk]
set_clock_uncertainty -setup 1111 [get_clocks clk]
