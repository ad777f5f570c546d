# CLOCK
# The chains shift at 10 ns. The functional ports keep the functional mode's partition budget, which follows
# the clk period of the speed grade in ps (CLK_PERIOD_PS, set by make and by each sign-off configuration).
if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "CLK_PERIOD_PS, the clk period of the speed grade in ps, is not set"
}
set clk_period $::env(CLK_PERIOD_PS)
set setup_uncertainty 33
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# MODE
# Scan shift: the scan enable is held high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# Timing views are written with sdc_timing_views set, because a driving cell would be counted into every arc of the view.
if {![info exists ::sdc_timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORTS BY INTERFACE
set operation_inputs [get_ports {rst_n stall op_in[*]}]
set link_inputs [get_ports {link_in[*]}]
set link_outputs [get_ports {link_out[*]}]
set shared_inputs [get_ports {shm_rd_valid shm_rd_data[*]}]
set shared_outputs [get_ports {shm_rd_req shm_rd_addr[*] shm_wr_req shm_wr_addr[*] shm_wr_data[*]}]
set config_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# BUDGETS ON clk
# Functional ports keep the partition budget of the functional mode: the cluster keeps 300 ps after uncertainty
# and the top gets the rest of the clk period. The chains get 3000 ps outside, as the tester's strobes are set
# on the shift period.
set cluster_kept 300
set partition_outside [expr {$clk_period - $setup_uncertainty - $cluster_kept}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [concat $operation_inputs $link_inputs $shared_inputs $config_inputs]
set outputs [concat $link_outputs $shared_outputs $config_outputs]
set_input_delay {*}$outside -max $partition_outside $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $partition_outside $outputs
set_output_delay {*}$outside -min 0 $outputs

set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
