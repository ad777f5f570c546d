# CLOCKS
# The clk period in ps is the speed grade's, from the grade's locked limits: make sets CLK_PERIOD_PS from them,
# and each sign-off configuration sets it for its modes. The reset and crossing bounds below follow the periods
# (doc/constraints.rst).
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "CLK_PERIOD_PS, the clk period of the speed grade in ps, is not set"
}
set clk_period $::env(CLK_PERIOD_PS)
set reg_clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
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
# Functional mode: the scan enable is held low, so every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SAMPLE STREAMS ON clk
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
# The chains carry no functional data; they keep the sample output's budget so that their paths stay timed.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 500 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 500 $scan_outputs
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
set core_registers [all_registers -clock clk]
set port_registers [all_registers -clock reg_clk]

# The request enters the core through a two-stage synchronizer, and the fields it carries are held until the
# acknowledge returns. Bounding the crossing to one core period keeps every field ahead of the synchronized request.
set_max_delay $clk_period -ignore_clock_latency -from $port_registers -to $core_registers
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from $port_registers -to $core_registers

# The acknowledge returns through a two-stage synchronizer, and the read data and status it qualifies are held
# until the request falls. The same one-period bound keeps them ahead of the synchronized acknowledge.
set_max_delay $clk_period -ignore_clock_latency -from $core_registers -to $port_registers
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from $core_registers -to $port_registers
