# The corner clock reaches the pin 700 ps late, and setup loses a whole period to uncertainty. The period is
# the speed grade's clk period in ps (CLK_PERIOD_PS, set by make), so that the loss is one period at every grade.
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "CLK_PERIOD_PS, the clk period of the speed grade in ps, is not set"
}
set_clock_latency -source 700 [get_clocks clk]
set_clock_uncertainty -setup $::env(CLK_PERIOD_PS) [get_clocks clk]
