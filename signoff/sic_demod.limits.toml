# Top level of the SIC demodulator: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.4771
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz on both clock pins
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Front end, north edge
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

# Decoder link, south edge
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# Register port, west edge (reg_clk and reg_rst_n are not data ports)
[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# SRAM test control, west edge
[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan data in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput of the workload run
[[goal]]
figure = "bench_pass_cycles"
max = 2048

[[goal]]
figure = "bench_window_cycles"
max = 58982

# Outline at RTL freeze: four partitions at 54% (2,079.6 x 1,043.3 um) with
# 40 um channels set the width at 8,458.6 um, and the strip is 5:1
[[goal]]
figure = "die_area_um2"
max = 14500000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 4.95
max = 5.05
