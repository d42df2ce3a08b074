# Demodulator partition, scan shift
source /opt/signoff/sdc.tcl

# Shift clock
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift holds scan_en and scan_mode high: every clock gate is open and the
# reset reaches the flops straight from the port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, 55% of the shift period outside the partition each way
set outside [at_mean_arrival clk]
set budget [expr {0.55 * $period}]

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
# scan_out changes on the falling edge behind its lock-up latch
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Functional ports, held to the same share while shifting
set functional_inputs [get_ports {bc_* pass_start pass_user* pass_num* pass_stop cfg_req cfg_we cfg_addr* cfg_wdata* sym_ready bist_start}]
set_input_delay {*}$outside -max $budget $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set functional_outputs [get_ports {rg_* pass_ready pass_done pw_* cfg_ack cfg_rdata* sym_valid sym_data* sym_user* sym_chan sym_hold bist_done bist_fail}]
set_output_delay {*}$outside -max $budget $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# Reset
# With scan_mode high, rst_n reaches the flops' reset pins straight from the
# port. The tester holds it still while shifting, so it keeps the crossing
# bound of the functional mode and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
