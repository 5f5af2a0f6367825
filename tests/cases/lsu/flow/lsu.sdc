source /opt/signoff/sdc.tcl

# periods: vu_period, mem_period (ns)
source $::env(LSU_PERIODS)

# clocks
create_clock -name clk_vu -period $vu_period [get_ports clk_vu]
create_clock -name clk_mem -period $mem_period [get_ports clk_mem]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers, loads and transitions
# Repair buffers a single-size gate (o21ai_1, a221oi_1) only once its edge passes the transition limit, and under
# the Liberty limit of 2.5 ns such gates were left with 1.3 to 1.9 ns edges that sign-off then found.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_transition 0.8 [current_design]

# vector-unit side
set vu_inputs [get_ports {vu_req_valid vu_req_write vu_req_indexed vu_req_addr[*] vu_req_stride[*] vu_req_index[*]
  vu_req_mask[*] vu_req_data[*] vu_load_ready}]
set vu_outputs [get_ports {vu_req_ready vu_load_valid vu_load_data[*] vu_load_fault[*] vu_store_fault}]
set outside [at_mean_arrival clk_vu]
set_input_delay {*}$outside -max [expr {0.3 * $vu_period}] $vu_inputs
set_input_delay {*}$outside -min 0.0 $vu_inputs
set_output_delay {*}$outside -max [expr {0.3 * $vu_period}] $vu_outputs
set_output_delay {*}$outside -min 0.0 $vu_outputs

# memory side
set mem_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_tag[*] mem_rsp_data[*]}]
set mem_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr[*] mem_req_mask[*] mem_req_data[*]
  mem_req_tag[*] mem_rsp_ready mem_rsp_error}]
set outside [at_mean_arrival clk_mem]
set_input_delay {*}$outside -max [expr {0.3 * $mem_period}] $mem_inputs
set_input_delay {*}$outside -min 0.0 $mem_inputs
set_output_delay {*}$outside -max [expr {0.3 * $mem_period}] $mem_outputs
set_output_delay {*}$outside -min 0.0 $mem_outputs

# resets
# Each reset port only clears and releases the two flops of its lsu_reset_sync, asynchronously to any clock, so the
# port gets a bound of one period and no removal check. The synchronized reset inside the domain is timed as usual.
set_max_delay $vu_period -ignore_clock_latency -from [get_ports rst_vu_n]
set_false_path -hold -from [get_ports rst_vu_n]
set_max_delay $mem_period -ignore_clock_latency -from [get_ports rst_mem_n]
set_false_path -hold -from [get_ports rst_mem_n]

# crossings
# The clocks are independent. Gray pointers, link handshakes and FIFO words cross into synchronizers or behind a
# synchronized pointer. Each direction is bounded by the shorter period, because a Gray count stays coherent at the
# reader only while the skew between its bits is under the period of the clock that counts it, and has no hold
# relation.
set crossing_bound [expr {min($vu_period, $mem_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_vu] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_vu] -to [get_clocks clk_mem]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_vu]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_vu]
