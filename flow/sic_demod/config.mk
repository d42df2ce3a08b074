# Top level: residual buffer, pass sequencer and four hardened partitions

export DESIGN_NAME = sic_demod
export DESIGN_NICKNAME = sic_demod
export PLATFORM = ihp-sg13g2

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR = $(PROJECT_ROOT)/flow
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RESIDUAL_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/views/user_demod/base

# Sources and constraints
# The partition enters as a hardened cell from its views, so its own module
# is left out of the top's sources.
export VERILOG_FILES ?= $(filter-out %/user_demod.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sic_demod.func.sdc
export FLOW_SDC = $(SDC_FILE)

# Corners, with the residual SRAMs and the partition's views in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(RESIDUAL_SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/user_demod_slow.lib
export FAST_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(RESIDUAL_SRAM)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/user_demod_fast.lib
export TYP_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(RESIDUAL_SRAM)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/user_demod_typ.lib
# The partition's RTL is read with the top's, so its context SRAM must be
# known to synthesis as a cell even though only the views are instantiated.
CONTEXT_SRAM_LIB = $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
export LIB_FILES = $(SLOW_LIB_FILES) $(CONTEXT_SRAM_LIB)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(RESIDUAL_SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/user_demod_slow.lib \
  $(CONTEXT_SRAM_LIB)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(RESIDUAL_SRAM).lef $(PARTITION_VIEWS)/user_demod.lef
PARTITION_GDS ?= $(PROJECT_ROOT)/build/orfs/results/ihp-sg13g2/user_demod/base/6_final.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(RESIDUAL_SRAM).gds $(PARTITION_GDS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/common/synth.tcl
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8477
export CLOCK_GATE_MIN_FLOPS = 4
# The rank runs on its own gated clock (runs/top_clock_tree.rst)
export CLOCK_GATE_EXPLICIT = rank

# Floorplan
# One SRAM row along the north edge, the channel, the partitions and the
# merge band (architecture, Revision after the first full pass). The
# partitions fix the width, and the height follows from the 5:1 strip.
export TOP_MARGIN = 10.08
export DIE_ASPECT = 5.0
export PARTITION_CHANNEL = 40
export MERGE_BAND = 40
export CHANNEL_MIN = 300
export READ_REGISTER_DEPTH = 40
# Drop point above each partition's pin group
export DROP_POINT_WIDTH = 480
export DROP_POINT_DEPTH = 120
export DROP_POINT_CELLS = u_rep%/* u_cfg_stage%/*
# Each bank's logic in a band under its read registers
export BANK_LOGIC_DEPTH = 60
# Cycle 4 of the chip path (pass_seq's sum and chip-word registers, the
# subtract-and-saturate logic and the broadcast registers) in one box
# across the channel, centred on the sum registers, whose width gives the
# path's cells this share of it (regions.tcl)
export PASS_PATH_SHARE = 0.2
# The rank in columns east of the drop point of u_demod2 (lane 0, lane 1,
# its sequencer, lane 2, then lane 3 past the drop point of u_demod3), each
# from the partitions' north edges to the bank logic, whose width gives the
# column's cells this share of it (regions.tcl). At 0.72 for all five, in
# one block between the two drop points, detailed placement after the
# repairs pushed the sequencer's cells into the channel between u_demod2
# and u_demod3 and global routing stopped on 110 overflowed tiles there and
# at the block's north edge (GRT-0232).
export RANK_START_DROP = 2
export RANK_LANE_SHARE = 0.56
export RANK_SEQUENCER_SHARE = 0.5
export MACRO_HALO = 10
# The macro grids keep out less than the rows do: pdngen leaves out a rail's
# via stack whose landing would reach into a grid keep-out, and with both at
# 10 um the rails along SRAM row 1 and the merge band lost them (80.8 mV at
# one cell, runs/top_ir_rails.rst). At least one row less than MACRO_HALO.
export PDN_MACRO_HALO = 6
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/sic_demod/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/post_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/sic_demod/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/sic_demod/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/sic_demod/pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export GRT_ADJUST_METAL2 = 0.35
export GRT_ADJUST_METAL3 = 0.25
export GRT_ADJUST_UPPER = 0.1
export PIN_LAYERS_VERTICAL = Metal2 Metal4
export PIN_LAYERS_HORIZONTAL = Metal3 Metal5
export IO_PLACER_V = $(PIN_LAYERS_VERTICAL)
export IO_PLACER_H = $(PIN_LAYERS_HORIZONTAL)
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export PLACE_DENSITY = 0.60
# Timing-driven placement stops scan insertion on this kit, so it stays off.
export GPL_TIMING_DRIVEN = 0
# Routability-driven placement counts every tile over a partition, where the
# top has no routing layer below TopMetal1, as overflowed (59% of the tiles
# on the single-row floorplan), and it ran 29 rounds for 23 minutes without
# changing that. The channel is judged by global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sic_demod/post_global_place.tcl
# Balanced buffer trees on every signal net above the kit's fanout limit
# (fanout_trees.tcl)
export TOP_TREE_FANOUT = 8
export TOP_TREE_BUFFER = sg13g2_buf_4

# Scan: chain k (0 to 3) runs through chain k of u_demod0 to u_demod3 (the
# RTL threads them) and then a quarter of the top's clk flops from east to
# west; chain 4 holds the reg_clk flops (architecture, Clocks, resets and test)
export SCAN_LOCKUP = 0
export SCAN_ROWS_UM = 60
export SCAN_CHAINS = {pin:u_demod3/scan_out[0] port:scan_out[0] clk west} \
  {pin:u_demod3/scan_out[1] port:scan_out[1] clk west} \
  {pin:u_demod3/scan_out[2] port:scan_out[2] clk west} \
  {pin:u_demod3/scan_out[3] port:scan_out[3] clk west} \
  {port:scan_in[4] port:scan_out[4] reg_clk east}
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/sic_demod/placed_repair.tcl

# Clock tree and repair
# An own trunk along the channel with the builder below its taps left the
# gated branches unbalanced, 5 ns apart at the rank (runs/top_clock_tree.rst),
# so the builder takes the whole clk network from the pin. Its repeaters
# stand 600 um apart: at 250 um the rank's gated branch, 2 mm along the
# channel, was 4.4 ns deep and its gate's enable missed by 2.6 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 600
# Hold after global routing is repaired with TOP_GRT_HOLD_MARGIN
# (pre_global_route.tcl): at commit 75f7478 the top read hold -0.057 ns at
# global routing and -0.33 ns in the final report after detailed routing, on
# the scan inputs of the drop-point registers. The same margin after the
# tree (variant rep, 0.3 ns) put 481 delay cells on 12,654 endpoints, some of
# them on the adder in pass_seq, which then missed setup by 0.51 ns at
# global routing (runs/top_floorplan.rst). With 0.2 ns there, trial rep
# read +0.11 ns in the flow and -0.157 ns at sign-off, at the fast corner on
# scan hops between gated branches, so the margin after global routing is
# 0.25 ns. With 0.35 ns and repeaters on the clock wires (repair_clock_nets,
# which chose buf_1 and buf_2), the hold repair after global routing put five
# delay cells on pass_seq's bc_data[40] and setup read -2.07 ns there
# (runs/top_floorplan.rst), so clock wires are left to the tree builder.
export HOLD_SLACK_MARGIN = 0.05
export TOP_GRT_HOLD_MARGIN = 0.25
export SETUP_SLACK_MARGIN = 0.05
# Long nets: repeaters at most TOP_MAX_WIRE_LENGTH um apart after placement,
# and repair to 70% of the slew and capacitance limits at every repair
# (flow/sic_demod/placed_repair.tcl). Repeaters stay through the setup
# repairs, which would otherwise remove them from the critical chain.
export TOP_MAX_WIRE_LENGTH = 500
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
export SKIP_BUFFER_REMOVAL = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/common/clock_tree.tcl

# Routing and finishing
# Decap cells break the Metal1 spacing rule next to some cells, so fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Diodes beside the gates that the partitions drive
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/sic_demod/pre_global_route.tcl
# With the clock nets at minimum rules and the channel at 160 um the router's
# 30 extra iterations ended with 54 tiles one track over; the taller channel
# and strip above leave none (runs/top_routing.rst). The router may still
# finish with single-track overflow and leave it to the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The flow's repairs after global routing run: with no overflow they took
# setup from -1.11 to -0.17 ns on the global routes (variant wide), where the
# top without them was routed at -9.08 ns (runs/top_routing.rst).
export SKIP_INCREMENTAL_REPAIR = 0
# Antenna repair after global routing: on the single-row floorplan, with no
# overflow, three rounds took 320 nets to none with 83 diodes (trial ant,
# runs/top_floorplan.rst), so the rounds after detailed routing find little
# to reroute. It had stopped on a maze-routing error next to the overflow of
# the two-row floorplan.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
# Repaired there to 70% of the limit (pre_global_route.tcl)
export TOP_ANTENNA_RATIO_MARGIN = 30
# Residual SRAM inputs driven from this far (um) get a diode beside the pin
# (pre_global_route.tcl)
export TOP_SRAM_DIODE_REACH = 100
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/sic_demod/post_global_route.tcl
# Detailed routing: at most 31 rounds (0 to 30), then up to three rounds of
# the flow's antenna repair, each with its own detailed route. With the old
# channel the router was stopped after round 4 and the antenna repair was
# skipped, since 30 rounds left 278 shorts over SRAM w1_b1 and each antenna
# round reran them (runs/top_routing.rst).
export DETAILED_ROUTE_END_ITERATION = 30
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
