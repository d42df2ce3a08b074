# Synthesis with clock-gate inference, kept hierarchy and area-driven mapping
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis, hierarchy kept per module
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -run fine:

chformal -remove
delete t:\$print

# Register names survive into the netlist so that equivalence matches them
renames -wire
opt -purge

# Clock gates
# Every inferred gate is the kit's scan gate with its test enable tied low here.
# The floorplan hook then joins each SCE pin to scan_en, because Yosys can only
# tie the pin to a constant.
# Modules in CLOCK_GATE_EXPLICIT already run on a gated clock and get no
# gate of their own below it: the tree builder balances one level of gates
# against the free registers but not a gate behind another.
set gated_selection *
if {[info exists ::env(CLOCK_GATE_EXPLICIT)]} {
  foreach name $::env(CLOCK_GATE_EXPLICIT) {
    lappend gated_selection $name* %d
  }
}
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS) {*}$gated_selection

# Latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic mapping
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
