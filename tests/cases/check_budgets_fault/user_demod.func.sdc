# Partition budgets cut to 1% of the period outside the partition, which no
# path of the top can meet
set period 8.4771
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set outside [at_mean_arrival clk]
set budget [expr {0.01 * $period}]
set inputs {bc_valid bc_hdr bc_data* bc_rq pass_start pass_user* pass_num* pass_stop cfg_req cfg_we cfg_addr* cfg_wdata* sym_ready bist_start scan_en scan_mode scan_in*}
set outputs {rg_valid rg_data* pass_ready pass_done pw_* cfg_ack cfg_rdata* sym_valid sym_data* sym_user* sym_chan sym_hold bist_done bist_fail scan_out*}
set_input_delay {*}$outside -max $budget [get_ports $inputs]
set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
set_output_delay {*}$outside -max $budget [get_ports $outputs]
set_output_delay {*}$outside -min 0.0 [get_ports $outputs]

set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
