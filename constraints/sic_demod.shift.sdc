# SIC demodulator top, scan shift
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift holds scan_en and scan_mode high: every clock gate is open and the
# resets reach the flops straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Slew limit on every pin, as in func
set_max_transition 2.5074 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Core clock ports
set core [at_mean_arrival clk]

# Front end, north edge
set_input_delay {*}$core -max 3.4 [get_ports {fe_valid fe_strobe fe_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {fe_valid fe_strobe fe_data*}]

# Decoder link, south edge
set_input_delay {*}$core -max 3.8 [get_ports dec_ready]
set_input_delay {*}$core -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core -max 3.8 [get_ports {dec_valid dec_data* dec_tag*}]
set_output_delay {*}$core -min 0.0 [get_ports {dec_valid dec_data* dec_tag*}]

# SRAM test, west edge
set_input_delay {*}$core -max 3.4 [get_ports bist_start]
set_input_delay {*}$core -min 0.0 [get_ports bist_start]
set_output_delay {*}$core -max 3.8 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_done bist_fail}]

# Scan chains 0 to 3, west edge
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# Register clock ports
set register [at_mean_arrival reg_clk]

# Register port, west edge
set_input_delay {*}$register -max 10.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0.0 [get_ports {reg_ack reg_rdata*}]

# Scan chain 4
set_input_delay {*}$register -max 10.0 [get_ports {scan_in[4]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$register -max 10.0 [get_ports {scan_out[4]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[4]}]

# Resets
# rst_n and reg_rst_n are asynchronous and reach the flops only through their
# reset synchronizers (or straight, in scan_mode). They get the crossing bound
# instead of a capture edge, and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
# The partitions take 3.2 ns of the bound from their rst_n pin to their
# last reset pin (constraints/user_demod.reset_budget.sdc), so the top hands
# rst_n to their pins within the other 4.8 ns.
set_max_delay 4.8 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_demod0/rst_n u_demod1/rst_n u_demod2/rst_n u_demod3/rst_n}]

# Register port crossing
# Address, data and read data are held stable for the whole four-phase
# handshake, and request and acknowledge pass two-flop synchronizers. The
# paths between the clocks therefore need only a bound on their delay.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
