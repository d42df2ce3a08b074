# Demodulator partition after the supplemental-weight ECO
include = "signoff/user_demod.limits.toml"
design = "designs/user_demod_eco.json"

# The ECO runs on the routed database of the partition's final variant
# (start) and writes the variant weco (make user_demod-weco)
[vars]
start = "eco5"
variant = "weco"

# files.synth is the patched RTL synthesized alone (make eco-synth), so
# that equiv compares the ECO's netlist with the changed function
[files]
synth = "build/orfs/results/ihp-sg13g2/user_demod/weco_synth/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/user_demod/$variant/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/user_demod/$variant/6_final.gds"

# Outline, pins, placement and the clock tree of the closed partition stay as
# they were
[frozen]
start = "build/orfs/results/ihp-sg13g2/user_demod/$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The bench runs the partition where it stands, inside the top's RTL
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/user_demod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/user_demod.shift.sdc"]

# The reset's crossing bound, as at the top
[timing]
max_delay_ns = 8.0

# Port budgets: 55% of the period outside the partition, each way, but for
# scan_out, which its lock-up latch drives from the falling edge
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.662]
output_ns = [0.0, 4.662]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's core reset, asserted asynchronously and released again through u_reset_sync in the partition's own clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses u_reset_sync so that the tester drives every flop's reset from the pin"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow makes every flop a scan flop with its enable on scan_en, joins the test enable of every clock gate to scan_en, and stitches the chains to scan_out, which the RTL ties low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches at both ends of each scan chain, open while clk is low, so that the chains of neighbouring partitions and the top shift across clock skew"
