source /opt/signoff/sdc.tcl

# periods of this size: core_period, mem_period (ns)
source $::env(VU_PERIODS)

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mem -period $mem_period [get_ports clk_mem]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers, loads and transitions
# Several gates come in one size only (o21ai_1, a221oi_1), and under the Liberty limit of 2.5 ns repair left them
# driving 85 to 130 fF with 1.3 to 1.9 ns edges, which sign-off then found on register file reads and memory outputs.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_transition 0.8 [current_design]

# command and response ports
set core_inputs [get_ports {cmd_valid cmd_word[*] rsp_ready}]
set core_outputs [get_ports {cmd_ready rsp_valid rsp_data[*] rsp_error}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.3 * $core_period}] $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max [expr {0.3 * $core_period}] $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# memory ports
set mem_inputs [get_ports {mem_req_ready mem_load_valid mem_load_data[*]}]
set mem_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr[*] mem_req_mask[*] mem_req_data[*] mem_load_ready}]
set outside [at_mean_arrival clk_mem]
set_input_delay {*}$outside -max [expr {0.3 * $mem_period}] $mem_inputs
set_input_delay {*}$outside -min 0.0 $mem_inputs
set_output_delay {*}$outside -max [expr {0.3 * $mem_period}] $mem_outputs
set_output_delay {*}$outside -min 0.0 $mem_outputs

# resets
# both resets assert asynchronously and are released through vu_reset_sync, so their ports carry only a bound
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_core_n]
# bound on the asynchronous memory-side reset
set_max_delay $mem_period -ignore_clock_latency -from [get_ports rst_mem_n]
# no hold check on the asynchronous memory-side reset
set_false_path -hold -from [get_ports rst_mem_n]

# crossings
# Gray pointers, link handshakes and FIFO words cross between the independent clocks. Each direction is bounded by
# the shorter period, because a Gray count stays coherent at the reader only while the skew between its bits is under
# the period of the clock that counts it, and FIFO words must settle within a receiving cycle.
set crossing_bound [expr {min($core_period, $mem_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_core]
# no hold relation between the independent clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]
