# Demodulator partition, functional mode
source /opt/signoff/sdc.tcl

# Core clock
set period 8.4771
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# scan_mode is held low in every mode but shift. It only selects the reset
# synchronizer's bypass, so the flow holds it too and times the reset tree
# from the synchronizer as it runs in the field.
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds scan_en low as well
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free so that the shift paths get their hold
  # repair. It is a static level that the tester sets at least one shift
  # period ahead of a capture edge, so its tree to the clock gates' SCE pins
  # gets a second cycle for setup, and hold stays at the same edge.
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  set_multicycle_path -hold 1 -from [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
if {![info exists ::env(WRITE_VIEWS)]} {
  # The timing model writer adds the clock port's driver to every arc, so the
  # partition's views are written without it.
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk]
}
set_load 0.020 [all_outputs]

# Port budgets
# Every port is registered at the pins, and 55% of the period lies outside
# the partition each way.
set outside [at_mean_arrival clk]
set budget [expr {0.55 * $period}]

# Broadcast in and regeneration out, to the trunk repeaters
set_input_delay {*}$outside -max $budget [get_ports {bc_valid bc_hdr bc_data* bc_rq}]
set_input_delay {*}$outside -min 0.0 [get_ports {bc_valid bc_hdr bc_data* bc_rq}]
set_output_delay {*}$outside -max $budget [get_ports {rg_valid rg_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {rg_valid rg_data*}]

# Pass command and pilot power report
set_input_delay {*}$outside -max $budget [get_ports {pass_start pass_user* pass_num* pass_stop}]
set_input_delay {*}$outside -min 0.0 [get_ports {pass_start pass_user* pass_num* pass_stop}]
set_output_delay {*}$outside -max $budget [get_ports {pass_ready pass_done pw_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {pass_ready pass_done pw_*}]

# Context access
set_input_delay {*}$outside -max $budget [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ack cfg_rdata*}]

# Soft symbols to the merge
set_input_delay {*}$outside -max $budget [get_ports sym_ready]
set_input_delay {*}$outside -min 0.0 [get_ports sym_ready]
set_output_delay {*}$outside -max $budget [get_ports {sym_valid sym_data* sym_user* sym_chan sym_hold}]
set_output_delay {*}$outside -min 0.0 [get_ports {sym_valid sym_data* sym_user* sym_chan sym_hold}]

# SRAM test and scan
set_input_delay {*}$outside -max $budget [get_ports {bist_start scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {bist_start scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail}]

# Each chain leaves through a lock-up latch that opens on the falling edge, so
# scan_out changes half a period late and gets 2.5 ns outside. Its only load
# at the top is the next partition's input latch, open until the rising edge.
set_output_delay {*}$outside -max 2.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Reset
# rst_n is asserted asynchronously and released again by u_reset_sync in our
# own clock, so it has no capture edge here. It gets the crossing bound of
# the top's reset instead, and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
