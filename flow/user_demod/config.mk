# Demodulator partition, hardened and placed four times at the top

export DESIGN_NAME = user_demod
export DESIGN_NICKNAME = user_demod
export PLATFORM = ihp-sg13g2

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR = $(PROJECT_ROOT)/flow
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CONTEXT_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

# Sources and constraints
# The partition's own sources, so that a change of the top's RTL leaves it alone
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/clock_gate.sv \
  $(PROJECT_ROOT)/rtl/sync_2ff.sv \
  $(PROJECT_ROOT)/rtl/reset_sync.sv \
  $(PROJECT_ROOT)/rtl/sram_1p_256x64.sv \
  $(PROJECT_ROOT)/rtl/code_gen.sv \
  $(PROJECT_ROOT)/rtl/finger.sv \
  $(PROJECT_ROOT)/rtl/chan_est.sv \
  $(PROJECT_ROOT)/rtl/combiner.sv \
  $(PROJECT_ROOT)/rtl/decision_buf.sv \
  $(PROJECT_ROOT)/rtl/regen.sv \
  $(PROJECT_ROOT)/rtl/ctx.sv \
  $(PROJECT_ROOT)/rtl/sym_fifo.sv \
  $(PROJECT_ROOT)/rtl/pass_ctrl.sv \
  $(PROJECT_ROOT)/rtl/bist.sv \
  $(PROJECT_ROOT)/rtl/bc_in.sv \
  $(PROJECT_ROOT)/rtl/user_demod.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/user_demod.func.sdc
export FLOW_SDC = $(SDC_FILE)

# Corners, with the context SRAM in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(CONTEXT_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(CONTEXT_SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(CONTEXT_SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(CONTEXT_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(CONTEXT_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(CONTEXT_SRAM).gds

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/common/synth.tcl
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8477
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
# The width makes the top a 5:1 strip: four partitions side by side, 40 um
# apart, against the partition's height plus 640 um for the SRAM rows, the
# channel, the merge band and the margins. At 1,146,000 um2 of cells (scan
# flops included) and SRAM, 2,080 um gives a partition 1,043 um high and a
# die of 8,459 x 1,683 um. The
# height follows from 54% utilization (outline.tcl), and PARTITION_HEIGHT
# freezes it.
export PARTITION_WIDTH = 2080
export PARTITION_UTILIZATION = 0.54
export PARTITION_MARGIN = 7.56
export MACRO_HALO = 10
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/user_demod/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/post_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/user_demod/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/user_demod/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/user_demod/pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export GRT_ADJUST_METAL2 = 0.65
export GRT_ADJUST_METAL3 = 0.5
export GRT_ADJUST_UPPER = 0.15
export PIN_LAYERS_VERTICAL = Metal2 Metal4
export PIN_LAYERS_HORIZONTAL = Metal3 Metal5
export IO_PLACER_V = $(PIN_LAYERS_VERTICAL)
export IO_PLACER_H = $(PIN_LAYERS_HORIZONTAL)
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.62
# Timing-driven placement stops scan insertion on this kit, so it stays off.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/placed.tcl

# Scan: four chains from scan_in on the west edge to scan_out on the east
# edge, each with a lock-up latch at both ends (architecture, Clocks, resets
# and test), stitched by placement after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export SCAN_LOCKUP = 1
export SCAN_CHAINS = {port:scan_in[0] port:scan_out[0] clk east} \
  {port:scan_in[1] port:scan_out[1] clk east} \
  {port:scan_in[2] port:scan_out[2] clk east} \
  {port:scan_in[3] port:scan_out[3] clk east}

# Clock tree and repair
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 250
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/common/clock_tree.tcl

# Routing and finishing
# Decap cells break the Metal1 spacing rule next to some cells, so fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Diodes at the inputs, whose wires at the top the partition's abstract hides
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/user_demod/pre_global_route.tcl
