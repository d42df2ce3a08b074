# SIC demodulator top, functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 8.4771 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_mode is held low in every mode but shift, and sign-off holds
  # scan_en low as well
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves both test controls free, so that the shift paths get
  # their hold repair, scan_en and scan_mode get buffer trees, and the
  # reset bypass that scan_mode selects is timed against the crossing
  # bound below. Both are static levels that the tester sets at least one
  # shift period ahead of a capture edge, so their trees get a second cycle
  # for setup, and hold stays at the same edge.
  set_multicycle_path -setup 2 -from [get_ports {scan_en scan_mode}]
  set_multicycle_path -hold 1 -from [get_ports {scan_en scan_mode}]
  # They are timed against clk; the reg_clk flops take them in shift only,
  # where both clocks run at 25 MHz from the tester
  set_false_path -from [get_ports {scan_en scan_mode}] -to [get_clocks reg_clk]
}

# Slew limit on every pin
# The partition's timing views carry no limit on their pins, so without it
# repair_design left 0.76 to 1.0 pF on nets that a partition drives. The
# value is the kit's default at the slow corner.
set_max_transition 2.5074 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
if {![info exists ::env(WRITE_VIEWS)]} {
  # The timing model writer adds the clock ports' driver to every arc, so the
  # block's hand-off views are written without it.
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk reg_clk}]
}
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

# Scan chains 0 to 3 and the test controls, west edge
set_input_delay {*}$core -max 3.4 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 3.8 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# Register clock ports
set register [at_mean_arrival reg_clk]

# Register port, west edge
set_input_delay {*}$register -max 10.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0.0 [get_ports {reg_ack reg_rdata*}]

# Scan chain 4
set_input_delay {*}$register -max 3.4 [get_ports {scan_in[4]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$register -max 3.8 [get_ports {scan_out[4]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[4]}]

# Resets
# rst_n and reg_rst_n are asynchronous and reach the flops only through their
# reset synchronizers (or straight, in scan_mode). They get the crossing bound
# instead of a capture edge, and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
# The partitions' share of the bound (3.2 ns from their rst_n pin, the top
# 4.8 ns to it) is set in the shift mode only: in func, scan_mode is 0 and
# the partitions' rst_n comes from the region retiming flops, so no path
# runs from the port to those pins (the top's full run on teco5 read that
# exception as matching no path).

# Register port crossing
# Address, data and read data are held stable for the whole four-phase
# handshake, and request and acknowledge pass two-flop synchronizers. The
# paths between the clocks therefore need only a bound on their delay.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
