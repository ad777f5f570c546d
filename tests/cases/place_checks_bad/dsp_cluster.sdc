# CLOCK
create_clock -name clk -period 1111 [get_ports clk]

# No port has a delay, so every output and every register fed from an input is unconstrained, and this
# exception names a register that the cluster does not have.
set_false_path -from [get_cells no_such_register]
