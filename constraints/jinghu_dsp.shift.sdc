# CLOCKS
# Both clocks shift at 10 ns. The reset and crossing bounds keep the functional mode's, which follow the
# functional periods: clk's is the speed grade's in ps (CLK_PERIOD_PS, set by make and by each sign-off
# configuration) and reg_clk's 5000 ps.
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "CLK_PERIOD_PS, the clk period of the speed grade in ps, is not set"
}
set clk_period $::env(CLK_PERIOD_PS)
set reg_clk_period 5000
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have typical views only, so their delays carry a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]

# MODE
# Scan shift: the scan enable is held high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SAMPLE STREAMS ON clk
# The functional ports keep their functional budgets.
set core_outside [at_mean_arrival clk]
set sample_in_inputs [get_ports {s_in_valid s_in_data[*]}]
set sample_in_outputs [get_ports {s_in_ready}]
set sample_out_inputs [get_ports {s_out_ready}]
set sample_out_outputs [get_ports {s_out_valid s_out_data[*]}]
set_input_delay {*}$core_outside -max 450 $sample_in_inputs
set_input_delay {*}$core_outside -min 0 $sample_in_inputs
set_output_delay {*}$core_outside -max 450 $sample_in_outputs
set_output_delay {*}$core_outside -min 0 $sample_in_outputs
set_input_delay {*}$core_outside -max 500 $sample_out_inputs
set_input_delay {*}$core_outside -min 0 $sample_out_inputs
set_output_delay {*}$core_outside -max 500 $sample_out_outputs
set_output_delay {*}$core_outside -min 0 $sample_out_outputs

# SCAN ON clk
# The chains get 3000 ps outside, as the tester's strobes are set on the shift period. Both clocks shift in
# phase, so a chain that starts or ends on reg_clk flops is timed from clk alike.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 3000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 3000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# REGISTER PORT ON reg_clk
set port_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_outside -max 2200 $register_inputs
set_input_delay {*}$port_outside -min 0 $register_inputs
set_output_delay {*}$port_outside -max 2200 $register_outputs
set_output_delay {*}$port_outside -min 0 $register_outputs

# RESETS
# Both resets are asynchronous at the pin and get no input delay against a clock, which behind the tree would
# count the clock's insertion into the reset's own path. Each is bounded from its pin by set_max_delay alone.

# rst_n reaches only the first stage of its synchronizer, which samples it at clk edges, so it is bounded to
# one core period, and a fall reaches that stage by the next edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so a hold check from it has no meaning; the first stage takes it at one edge or the
# next, which the synchronizer's two stages allow for.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n reaches only the first stage of its synchronizer, which samples it at reg_clk edges, so it is
# bounded to one register-port period.
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n has no clock, so a hold check from it has no meaning, as for rst_n.
set_false_path -hold -from [get_ports reg_rst_n]

# CROSSINGS BETWEEN clk AND reg_clk
# Both clocks shift in phase, and the chains pass between them through lockup latches into scan inputs, which
# keep their full checks. The functional crossings end at the flops' D pins, which shift never loads.
set core_registers [all_registers -clock clk]
set port_registers [all_registers -clock reg_clk]
set core_functional_inputs [get_pins -of_objects $core_registers -filter "name == D"]
set port_functional_inputs [get_pins -of_objects $port_registers -filter "name == D"]

# The request and its held fields keep the functional mode's one-period bound into the core.
set_max_delay $clk_period -ignore_clock_latency -from $port_registers -to $core_functional_inputs
# The functional crossing into the core is not loaded during shift, so it has no hold check.
set_false_path -hold -from $port_registers -to $core_functional_inputs

# The acknowledge, read data and status keep the functional mode's one-period bound into the port.
set_max_delay $clk_period -ignore_clock_latency -from $core_registers -to $port_functional_inputs
# The functional crossing into the port is not loaded during shift, so it has no hold check.
set_false_path -hold -from $core_registers -to $port_functional_inputs
