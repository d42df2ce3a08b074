# Top level: implementation settings
include = "signoff/sic_demod.limits.toml"
design = "design.json"
patience = 3

# The flow variant of the top's layout: signoff run ... -D variant=NAME.
# neco3 is the routed top after the last round of its ECO chain
# (make sic_demod-top-eco, TOP_FINAL in the Makefile)
[vars]
variant = "neco3"
partition = "eco5"

[files]
synth = "build/orfs/results/ihp-sg13g2/sic_demod/$variant/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/sic_demod/$variant/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/sic_demod/$variant/6_final.gds"

# The kit's main DRC rules run on the whole top; its extra rules are left
# out, as a release run leaves them out of a block over 10,000 cells
# (signoff help decks). The extra decks run flat on one thread each: on the
# partition alone the largest took 2.5 hours (its sign-off run at 9eb77df,
# where all of them pass), and on the top four of them grew to 8 to 16 GB
# each and were stopped by the out-of-memory killer (runs/top_signoff.rst).
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "user_demod"
lef = "build/views/user_demod/$partition/user_demod.lef"
gds = "build/orfs/results/ihp-sg13g2/user_demod/$partition/6_final.gds"
lib = { slow = "build/views/user_demod/$partition/user_demod_slow.lib", typical = "build/views/user_demod/$partition/user_demod_typ.lib", fast = "build/views/user_demod/$partition/user_demod_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sic_demod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_demod.shift.sdc"]

# Ports that the locked budgets leave out: scan data in functional mode, the
# clock and reset drivers, and the functional ports while shifting
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, each released through the reset synchronizer of its own clock; the core reset then reaches every region through a root and a region retiming flop, which rst_n also asserts asynchronously"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester drives every flop's reset from its pin"

# Register requests cross by a four-phase handshake (architecture, Clocks,
# resets and test): the request and the acknowledge each pass a two-flop
# synchroniser, and address, direction, write data and read data are held
# by their sending side until the other side has taken them under its
# synchronised handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.core_ack_q", "u_reg_if.xfer_q"]
reason = "request (reg_clk to clk) and acknowledge (clk to reg_clk) of the four-phase handshake, each into its sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.held_addr_q", "u_reg_if.held_we_q", "u_reg_if.held_wdata_q"]
reason = "held from the request until its acknowledge; the core loads them under the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.rdata_q"]
reason = "held by the core until the request drops; the register side loads it under the synchronised acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow makes every flop a scan flop with its enable on scan_en, joins the test enable of every clock gate to scan_en, and stitches the chains to scan_out, which the RTL ties low"
