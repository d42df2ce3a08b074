# SIC demodulator: the partition user_demod is hardened first, then the top
# sic_demod places four copies of it from their views.

# The flow repeats exactly only at a fixed thread count: the partition and
# its ECO rounds are built at eight, the top and its rounds at seven (so
# that the top's base runs beside the partition's route on 15 cores), the
# weight ECO at three
NUM_CORES ?= 8
TOP_CORES ?= 7
WEIGHT_CORES ?= 3

# A fresh checkout dates each file by its last commit, so build/ stays
# current where content did not change (scripts/restore_mtimes.sh)
ifndef MTIMES_RESTORED
export MTIMES_RESTORED := $(shell scripts/restore_mtimes.sh && echo 1)
endif
FLOW_VARIANT ?= base
PLATFORM = ihp-sg13g2
BUILD = $(CURDIR)/build
ORFS_WORK = $(BUILD)/orfs
export PROJECT_ROOT = $(CURDIR)
export FLOW_DIR = $(CURDIR)/flow

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT)
# The partition's variant, which the top's views come from
PARTITION_VARIANT ?= $(FLOW_VARIANT)
PARTITION = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/user_demod/config.mk FLOW_VARIANT=$(PARTITION_VARIANT)
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/sic_demod/config.mk NUM_CORES=$(TOP_CORES)

PARTITION_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/user_demod/$(PARTITION_VARIANT)
PARTITION_LOGS = $(ORFS_WORK)/logs/$(PLATFORM)/user_demod/$(PARTITION_VARIANT)
TOP_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/sic_demod/$(FLOW_VARIANT)
TOP_LOGS = $(ORFS_WORK)/logs/$(PLATFORM)/sic_demod/$(FLOW_VARIANT)
export PARTITION_VIEWS ?= $(BUILD)/views/user_demod/$(FLOW_VARIANT)

# Stage of the partition that the top's views come from. It has the
# partition's clock tree: views of the placed partition carry no clock
# latency, and on them the top's tree builder balanced the partitions'
# clock pins 2 ns early, which left hold at -8.6 ns after the tree and ran
# the hold repair out of buffers (runs/top_clock_tree.rst).
VIEW_STAGE ?= 4_1_cts

.PHONY: all partition top early signoff check-flat check-budgets check-outline check-ir \
  check-own-faults check-antenna-strict budget-hold-list check-drc-markers check-scan check-four-state check-rtl check-floorplan check-floorplan-partition check-faults clean \
  eco-trial eco-rtl eco-synth eco-delta user_demod-weco sic_demod-weco check-eco-share check-eco-share-fault cases pictures picture-routed \
  user_demod-synth user_demod-floorplan user_demod-place user_demod-cts user_demod-route \
  user_demod-final user_demod-views user_demod-eco sic_demod-eco sic_demod-clock-eco sic_demod-top-eco sic_demod-synth sic_demod-floorplan sic_demod-place \
  sic_demod-cts sic_demod-base-final sic_demod-grt-resume sic_demod-drt-resume sic_demod-route sic_demod-final handoff \
  release-partition release-top release-weight release-top-weight

all: sic_demod-place

# Partition steps
user_demod-synth:
	$(PARTITION) synth

user_demod-floorplan:
	$(PARTITION) floorplan

user_demod-place:
	$(PARTITION) place
	scripts/check_flow_logs $(PARTITION_LOGS)

user_demod-cts:
	$(PARTITION) cts

user_demod-route:
	$(PARTITION) route

user_demod-final:
	$(PARTITION) finish

# ECO of a routed level: repairs on 6_final.odb, then the final report and
# GDS of the variant ECO_VARIANT
ECO_VARIANT ?= eco
ECO_SPEF_DIR ?= $(BUILD)/signoff/user_demod/parasitics
TOP_ECO_SPEF_DIR ?= $(BUILD)/signoff/sic_demod/parasitics
user_demod-eco:
	$(PARTITION) run RUN_SCRIPT=$(FLOW_DIR)/common/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_RESULTS=$(ORFS_WORK)/results/$(PLATFORM)/user_demod/$(ECO_VARIANT) ECO_SPEF_DIR=$(ECO_SPEF_DIR)
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/user_demod/config.mk FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# The top's ECO chain on its routed base, each round on the sign-off
# extraction of the round before (runs/relayout.rst), as file targets so
# that a round whose inputs are unchanged is kept:
#   neco1  a timing round of flow/common/eco.tcl, ahead of its repairs:
#          chains of fanout-one repair buffers on failing setup paths taken
#          out (flow/sic_demod/eco_rebuffer_chains.tcl), the symbol merge's
#          port registers onto a local clock branch
#          (flow/sic_demod/eco_port_clock.tcl), stronger drivers or a
#          buffer beside the driver for slow SRAM inputs, slow inputs over
#          2.0 ns and slow inputs on failing setup paths
#          (flow/sic_demod/eco_macro_pin_drivers.tcl), and setup-critical
#          loads taken off the hold chains of scan hops
#          (flow/sic_demod/eco_hold_split.tcl); with the top's share of the
#          reset bypass in shift (constraints/sic_demod.reset_budget.sdc).
#          The base with the rank in columns misses setup by 1.2142 ns
#          on 2,272 endpoints (pass_seq's state registers through the
#          rank's step enables), hold by 0.166 ns, the port skew by 0.360
#          ns (u_sym_merge/slot_full_q[2]) and the slew limit on 28 SRAM
#          pins (runs/relayout.rst)
#   nclk, neco2 and neco3 follow below.
# The chain of the layout on the partition before its outline changed
# (variants mclk and meco1 to meco7, runs/mended_rtl.rst) ran at commit
# 8ed785a, whose Makefile holds its rules; its scripts that this chain does
# not use, flow/sic_demod/eco_capture_skew.tcl and eco_rail_ends.tcl, stay
# in the tree for that record and are not built here. The chain of the earlier top of the new outline, with the
# rank spread along the channel (rounds neco2 and neco3 of that base,
# runs/relayout.rst), ran at commit b30dadc. The chain before the RTL's
# mend (variants tclk and teco to teco7, runs/top_signoff.rst) ran at
# commit 7cfead5, with its metal patch, flow/sic_demod/metal_patch.tcl.
TOP_ROOT = $(ORFS_WORK)/results/$(PLATFORM)/sic_demod
# The top's final variant, the last round of the chain
TOP_FINAL ?= neco3
ECO_SCRIPTS = $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/diodes.tcl

TOP_ROUND_STEPS = $(FLOW_DIR)/sic_demod/eco_macro_pin_drivers.tcl $(FLOW_DIR)/sic_demod/eco_hold_split.tcl
TOP_ROUND = ECO_SETUP_MARGIN=0.1 ECO_SLEW_MARGIN=20 \
  ECO_CELL_SLEW=2.0 ECO_SLEW_BUFFER=2 ECO_PATH_SLEW=0.6 \
  ECO_EXTRA_SDC=$(CURDIR)/constraints/sic_demod.reset_budget.sdc ECO_DRT_END_ITER=20
TOP_ROUND_INPUTS = $(TOP_ROUND_STEPS) $(ECO_SCRIPTS) $(CURDIR)/constraints/sic_demod.reset_budget.sdc

# A timing round: the sign-off extraction of variant $(1), then the round
# on it as variant $(2), with the steps $(3) ahead of the repairs and the
# settings $(4)
define top_round
	signoff run signoff/sic_demod.toml --only parasitics -D variant=$(1) \
	  --out $(BUILD)/signoff/sic_demod.$(1) -j $(NUM_CORES)
	$(MAKE) --no-print-directory sic_demod-eco FLOW_VARIANT=$(1) ECO_VARIANT=$(2) \
	  TOP_ECO_SPEF_DIR=$(BUILD)/signoff/sic_demod.$(1)/parasitics $(TOP_ROUND) "ECO_PRE_REPAIR_TCL=$(3)" $(4)
endef

# The top's base is placed, clocked and routed on the views of the
# partition's base after its clock tree (VIEW_STAGE 4_1_cts, the views'
# default), so that it starts while the partition is routed and taken
# through its ECO rounds; its final report and GDS then take the views and
# GDS of the partition's final variant, which the sign-off runs and the
# top's ECO chain read. The partition's ECO rounds keep its outline and pins.
sic_demod-base-final:
	$(MAKE) --no-print-directory sic_demod-route FLOW_VARIANT=base PARTITION_VARIANT=base VIEW_STAGE=4_1_cts \
	  PARTITION_VIEWS=$(BUILD)/views/user_demod/base
	$(MAKE) --no-print-directory user_demod-views $(ECO_PARTITION)
	$(TOP) FLOW_VARIANT=base $(ECO_PARTITION) do-finish
	$(TOP) FLOW_VARIANT=base $(ECO_PARTITION) do-gds

$(TOP_ROOT)/base/6_final.gds:
	$(MAKE) sic_demod-base-final

CHAIN_STEP = $(FLOW_DIR)/sic_demod/eco_rebuffer_chains.tcl
NECO1_STEPS = $(CHAIN_STEP) $(FLOW_DIR)/sic_demod/eco_port_clock.tcl
$(TOP_ROOT)/neco1/6_final.gds: $(TOP_ROOT)/base/6_final.gds $(TOP_ROUND_INPUTS) $(NECO1_STEPS)
	$(call top_round,base,neco1,$(NECO1_STEPS) $(TOP_ROUND_STEPS))

# nclk: clock repeaters towards clock sinks with slow edges
# (flow/sic_demod/eco_clock.tcl) on neco1, which met setup and hold at
# sign-off but saw 166 ps of clock slew at the typical corner (limit 150)
# on u_bank_w1_b1/bist_read_q, a register on a level-6 net of the register
# tree whose driver stands 700 um away (runs/relayout.rst)
TOP_CLOCK_SPEF_DIR ?= $(BUILD)/signoff/sic_demod.$(FLOW_VARIANT)/parasitics
sic_demod-clock-eco:
	$(TOP) run RUN_SCRIPT=$(FLOW_DIR)/sic_demod/eco_clock.tcl RUN_LOG_NAME_STEM=6_eco_clock \
	  ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_SPEF_DIR=$(TOP_CLOCK_SPEF_DIR) \
	  ECO_RESULTS=$(ORFS_WORK)/results/$(PLATFORM)/sic_demod/$(TOP_CLOCK_VARIANT)
	$(TOP) FLOW_VARIANT=$(TOP_CLOCK_VARIANT) do-6_report do-gds

$(TOP_ROOT)/nclk/6_final.gds: $(TOP_ROOT)/neco1/6_final.gds $(FLOW_DIR)/sic_demod/eco_clock.tcl
	signoff run signoff/sic_demod.toml --only parasitics -D variant=neco1 \
	  --out $(BUILD)/signoff/sic_demod.neco1 -j $(NUM_CORES)
	$(MAKE) --no-print-directory sic_demod-clock-eco FLOW_VARIANT=neco1 TOP_CLOCK_VARIANT=nclk
	cp $(TOP_ROOT)/neco1/1_2_yosys.v $(TOP_ROOT)/nclk/1_2_yosys.v

# neco2: the budget round. Delay cells at the top on the partition pins
# whose top paths miss their hold budget (flow/sic_demod/eco_budget_hold.tcl,
# from flow/sic_demod/budget_hold_pins.txt, which make budget-hold-list
# wrote from make check-budgets on neco1), with the slow-pin drivers' and
# hold-split steps and a repair that only resizes
NECO2_STEPS = $(FLOW_DIR)/sic_demod/eco_budget_hold.tcl
$(TOP_ROOT)/neco2/6_final.gds: $(TOP_ROOT)/nclk/6_final.gds $(TOP_ROUND_INPUTS) $(NECO2_STEPS) \
  $(FLOW_DIR)/sic_demod/budget_hold_pins.txt
	$(call top_round,nclk,neco2,$(NECO2_STEPS) $(TOP_ROUND_STEPS),"ECO_SETUP_ARGS=-skip_buffering -skip_buffer_removal -skip_pin_swap" ECO_PATH_SPARE=1)

# neco3 reads the strict antenna deck's report on neco2's GDS
# (scripts/antenna_strict.sh, which fails while markers stand over its
# allowance, so its log must show that the deck ran and was read). On
# neco2 one gate stood over the allowance, inside u_demod1 43 um below its
# north edge at x = 3,213.8 um (cumulative ratio 492.9, runs/relayout.rst).
TOP_STRICT_NECO2 = $(BUILD)/checks/neco2/antenna_strict
$(TOP_STRICT_NECO2)/antenna.lyrdb: $(TOP_ROOT)/neco2/6_final.gds scripts/antenna_strict.sh
	mkdir -p $(dir $(TOP_STRICT_NECO2))
	scripts/antenna_strict.sh $< sic_demod $(TOP_STRICT_NECO2) > $(TOP_STRICT_NECO2).log 2>&1 \
	  || grep -q "^antenna_strict: [0-9]* markers" $(TOP_STRICT_NECO2).log

# neco3: diodes on the top's nets beside the partition input pins whose
# nets reach the partition's cells under each marker of the report inside
# a partition, found in the partition's own database
# (flow/sic_demod/eco_partition_diodes.tcl with ECO_DIODE_BLOCK_DB; the
# three nearest pins where no cell is found; not the SRAMs'), with a repair
# that only resizes. With the three nearest pins alone (3beea27), the deck
# still marked the gate at 492.9: it is the partition's delay cell
# hold13532 on bc_data[36], and the nearest pins were bc_data[41] to [43].
$(TOP_ROOT)/neco3/6_final.gds: $(TOP_ROOT)/neco2/6_final.gds $(TOP_ROUND_INPUTS) \
  $(FLOW_DIR)/sic_demod/eco_partition_diodes.tcl $(TOP_STRICT_NECO2)/antenna.lyrdb
	$(call top_round,neco2,neco3,$(FLOW_DIR)/sic_demod/eco_partition_diodes.tcl,"ECO_SETUP_ARGS=-skip_buffering -skip_buffer_removal -skip_pin_swap" ECO_DIODE_REPORT=$(TOP_STRICT_NECO2)/antenna.lyrdb ECO_DIODE_BLOCK_PINS=3 ECO_DIODE_BLOCK_INSTS=u_demod* ECO_DIODE_REACH=20 ECO_DIODE_BLOCK_DB=$(ORFS_WORK)/results/$(PLATFORM)/user_demod/$(PARTITION_FINAL)/6_final.odb)

sic_demod-top-eco: $(TOP_ROOT)/$(TOP_FINAL)/6_final.gds

# The round's netlist from synthesis is the start's (files.synth of the
# sign-off configuration), since an ECO round only buffers, sizes and adds
# diodes and delay cells
sic_demod-eco:
	$(TOP) run RUN_SCRIPT=$(FLOW_DIR)/common/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_RESULTS=$(ORFS_WORK)/results/$(PLATFORM)/sic_demod/$(ECO_VARIANT) ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR)
	$(TOP) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(TOP_RESULTS)/1_2_yosys.v $(ORFS_WORK)/results/$(PLATFORM)/sic_demod/$(ECO_VARIANT)/1_2_yosys.v

# Partition views, one corner a session
# With several corners loaded, the fast model takes the slow clock-to-output.
user_demod-views: $(PARTITION_VIEWS)/user_demod.lef

$(PARTITION_VIEWS)/user_demod.lef: $(PARTITION_RESULTS)/$(VIEW_STAGE).odb
	mkdir -p $(PARTITION_VIEWS)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$< VIEW_SDC=$(CURDIR)/constraints/user_demod.func.sdc \
	    openroad -exit -no_init -threads $(NUM_CORES) $(FLOW_DIR)/scripts/write_views.tcl \
	    > $(PARTITION_VIEWS)/write_views_$$corner.log 2>&1 || { tail -20 $(PARTITION_VIEWS)/write_views_$$corner.log; exit 1; }; \
	done
	touch $@

$(PARTITION_RESULTS)/$(VIEW_STAGE).odb:
	$(PARTITION) $(if $(filter 3_place,$(VIEW_STAGE)),place,$(if $(filter 4_1_cts,$(VIEW_STAGE)),cts,finish))

# Top steps, on the partition's views (the views' rule builds the partition's
# stage that they come from)
sic_demod-synth:
	$(MAKE) --no-print-directory user_demod-views
	$(TOP) synth

sic_demod-floorplan: sic_demod-synth
	$(TOP) floorplan

sic_demod-place: sic_demod-floorplan
	$(TOP) place
	scripts/check_flow_logs $(TOP_LOGS)

sic_demod-cts: sic_demod-place
	$(TOP) cts

# Global routing of the top continued from the database of a route that
# stopped on congestion before the settings allowed it (grt_resume.tcl)
sic_demod-grt-resume:
	$(TOP) run RUN_SCRIPT=$(FLOW_DIR)/common/grt_resume.tcl RUN_LOG_NAME_STEM=5_1_grt_resume

# Detailed routing of the top continued for DRT_RESUME_ITER more rounds on
# its routed database (drt_resume.tcl), then fill, route, finish and GDS
sic_demod-drt-resume:
	$(TOP) run RUN_SCRIPT=$(FLOW_DIR)/common/drt_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume
	$(TOP) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP) do-finish
	$(TOP) do-gds

sic_demod-route: sic_demod-cts
	$(TOP) route

sic_demod-final: sic_demod-route
	$(TOP) finish

partition: user_demod-place
top: sic_demod-place

# Early sign-off of constraints on the placed partition and the synthesized top
early:
	signoff run signoff/user_demod.toml --early $(PARTITION_RESULTS)/3_place.odb -j $(NUM_CORES)
	signoff run signoff/sic_demod.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(NUM_CORES)

# Floorplan and scan targets of the placed levels
CHECK_FLOORPLAN = openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

check-floorplan:
	CHECK_DB=$(PARTITION_RESULTS)/3_place.odb CHECK_SETTINGS=flow/user_demod/config.mk $(CHECK_FLOORPLAN)
	CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_SETTINGS=flow/sic_demod/config.mk $(CHECK_FLOORPLAN)

check-floorplan-partition:
	CHECK_DB=$(PARTITION_RESULTS)/3_place.odb CHECK_SETTINGS=flow/user_demod/config.mk $(CHECK_FLOORPLAN)

# Both checks must reject a deliberately wrong input
check-faults:
	! CHECK_DB=$(PARTITION_RESULTS)/3_place.odb CHECK_SETTINGS=tests/cases/floorplan_fault/config.mk $(CHECK_FLOORPLAN)
	! scripts/check_flow_logs tests/cases/flow_log_fault

# Trial synthesis of the late change against the frozen partition
eco-trial:
	scripts/eco_trial.sh $(BUILD)/eco_trial

# Late change: the supplemental weight, as a patch on a copy of rtl/. The
# frozen RTL and its flow stay as they are, so that make rebuilds the closed
# partition. ECO_START names the routed variant that the ECO starts from.
ECO_RTL = $(BUILD)/eco/rtl
ECO_START ?= $(PARTITION_FINAL)
ECO_START_DB ?= $(ORFS_WORK)/results/$(PLATFORM)/user_demod/$(ECO_START)/6_final.odb
WEIGHT_VARIANT ?= weco
WEIGHT_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/user_demod/$(WEIGHT_VARIANT)
ECO_DELTA = $(BUILD)/eco/delta

eco-rtl:
	rm -rf $(ECO_RTL)
	mkdir -p $(dir $(ECO_RTL))
	cp -r rtl $(ECO_RTL)
	patch -s -d $(ECO_RTL) -p2 < eco/supp_weight.patch

# The patched partition synthesized whole, for equivalence (files.synth),
# from the sources of flow/user_demod/config.mk
PARTITION_SOURCES = clock_gate sync_2ff reset_sync sram_1p_256x64 code_gen finger chan_est combiner \
  decision_buf regen ctx sym_fifo pass_ctrl bist bc_in user_demod
eco-synth: eco-rtl
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/user_demod/config.mk FLOW_VARIANT=weco_synth \
	  "VERILOG_FILES=$(patsubst %,$(ECO_RTL)/%.sv,$(PARTITION_SOURCES))" synth

# The new logic alone, mapped to the kit's cells
eco-delta: eco-rtl
	mkdir -p $(ECO_DELTA)
	ECO_RTL=$(ECO_RTL) ECO_DELTA=$(ECO_DELTA) yosys -q -l $(ECO_DELTA)/synth.log -c flow/user_demod/eco_weight_synth.tcl

# The ECO on the closed partition's routed database, then its final report,
# views and GDS as for the timing ECOs above
user_demod-weco: eco-delta
	$(PARTITION) run RUN_SCRIPT=$(FLOW_DIR)/user_demod/eco_weight.tcl RUN_LOG_NAME_STEM=6_eco_weight \
	  FLOW_VARIANT=$(WEIGHT_VARIANT) ECO_START_DB=$(ECO_START_DB) ECO_DELTA=$(ECO_DELTA)/weight_scale.v \
	  ECO_RESULTS=$(WEIGHT_RESULTS) NUM_CORES=$(WEIGHT_CORES)
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/user_demod/config.mk FLOW_VARIANT=$(WEIGHT_VARIANT) NUM_CORES=$(WEIGHT_CORES) \
	  do-6_report do-gds
	$(MAKE) check-eco-share

# The top on the changed partition. The ECO keeps the partition's outline,
# pins and pin order ([frozen] in signoff/user_demod_eco.toml), so the closed
# top's database stands as it is: its netlist, placement and wires are copied
# to the variant weco, and only its GDS is merged again, with the changed
# partition's GDS. signoff/sic_demod_eco.toml times it on the changed
# partition's views, which are written one corner a session as for eco5.
WEIGHT_VIEWS = $(BUILD)/views/user_demod/$(WEIGHT_VARIANT)
TOP_FINAL_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/sic_demod/$(TOP_FINAL)
TOP_WEIGHT_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/sic_demod/$(WEIGHT_VARIANT)
TOP_WEIGHT_LOGS = $(ORFS_WORK)/logs/$(PLATFORM)/sic_demod/$(WEIGHT_VARIANT)
TOP_WEIGHT_FILES = 1_2_yosys.v 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef
sic_demod-weco:
	$(MAKE) --no-print-directory user_demod-views PARTITION_VARIANT=$(WEIGHT_VARIANT) VIEW_STAGE=6_final \
	  PARTITION_VIEWS=$(WEIGHT_VIEWS)
	rm -rf $(TOP_WEIGHT_RESULTS) $(TOP_WEIGHT_LOGS)
	mkdir -p $(TOP_WEIGHT_RESULTS) $(TOP_WEIGHT_LOGS)
	cp $(addprefix $(TOP_FINAL_RESULTS)/,$(TOP_WEIGHT_FILES)) $(TOP_WEIGHT_RESULTS)/
	$(TOP) FLOW_VARIANT=$(WEIGHT_VARIANT) PARTITION_GDS=$(WEIGHT_RESULTS)/6_final.gds \
	  PARTITION_VIEWS=$(WEIGHT_VIEWS) do-gds

# At most 3% of the start's instances changed (the requirements, Targets)
check-eco-share:
	mkdir -p $(CHECKS)
	ECO_SHARE_START=$(ECO_START_DB) ECO_SHARE_RESULT=$(WEIGHT_RESULTS)/6_final.odb \
	  openroad -exit -no_init -threads 2 scripts/check_eco_share.tcl

# Cases of the testbench, from the model, and their copies for the weight ECO
cases:
	OMP_NUM_THREADS=1 python3 model/gen_cases.py
	OMP_NUM_THREADS=1 python3 model/gen_cases.py --weight

# Layout pictures for the README: macros, cells by module and the routed
# broadcast and regeneration buses, drawn from each level's database
PICTURES ?= $(BUILD)/pictures
PICTURE_DIR ?= runs
define picture
	mkdir -p $(PICTURES)
	PICTURE_ODB=$(1) PICTURE_BOXES=$(PICTURES)/$(2).txt \
	  openroad -exit -no_init -threads 2 scripts/layout_picture.tcl > $(PICTURES)/$(2).log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURES)/$(2).txt $(PICTURE_DIR)/layout_$(2).png $(3)
endef

pictures: $(TOP_RESULTS)/3_place.odb $(PARTITION_RESULTS)/3_place.odb
	$(call picture,$(TOP_RESULTS)/3_place.odb,top,1600)
	$(call picture,$(PARTITION_RESULTS)/3_place.odb,partition,800)

picture-routed: $(TOP_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_final.odb
	$(call picture,$(TOP_RESULTS)/6_final.odb,top_routed,1600)
	$(call picture,$(PARTITION_RESULTS)/6_final.odb,partition_routed,800)

# Own checks of the final layouts: flat timing across both levels, the
# partition's port budgets against the top's paths, utilization and
# channels, and static IR drop of each level and of both together
STA = sta -no_init -no_splash -threads 2 -exit
CHECKS ?= $(BUILD)/checks

# The own checks on the final layouts read the sign-off runs' netlists and
# extractions. CHECK_SET=weight points them at the design after the weight
# ECO (the partition weco and the top on it) instead of the closed one.
CHECK_SET ?= frozen
ifeq ($(CHECK_SET),weight)
CHECK_PARTITION_VARIANT = $(WEIGHT_VARIANT)
CHECK_TOP_VARIANT = $(WEIGHT_VARIANT)
CHECK_PARTITION_RUN = build/signoff/user_demod_eco
CHECK_TOP_RUN = build/signoff/sic_demod_eco
else
CHECK_PARTITION_VARIANT = $(PARTITION_FINAL)
CHECK_TOP_VARIANT = $(FLOW_VARIANT)
CHECK_PARTITION_RUN = build/signoff/user_demod
CHECK_TOP_RUN = build/signoff/sic_demod
endif
CHECK_RESULTS = $(CHECKS)/$(CHECK_SET)
export FLAT_TOP_RUN ?= $(CHECK_TOP_RUN)
export FLAT_PARTITION_RUN ?= $(CHECK_PARTITION_RUN)

check-flat:
	status=0; for mode in func shift; do for corner in slow fast; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(STA) scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

# Every mode and corner is reported before the target fails, so a miss at
# the slow corner does not hide the fast one
check-budgets:
	mkdir -p $(CHECK_RESULTS)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(STA) scripts/check_budgets.tcl \
	    > $(CHECK_RESULTS)/budgets_$${mode}_$$corner.log 2>&1 || status=1; \
	  cat $(CHECK_RESULTS)/budgets_$${mode}_$$corner.log; \
	done; done; \
	for mode in func shift; do for corner in slow fast; do \
	  grep -h "^  worst margin" $(CHECK_RESULTS)/budgets_$${mode}_$$corner.log; \
	  grep -h "^check_budgets $$mode $$corner: \(PASS\|FAIL\)" $(CHECK_RESULTS)/budgets_$${mode}_$$corner.log \
	    || echo "check_budgets $$mode $$corner: FAIL (no verdict, see $(CHECK_RESULTS)/budgets_$${mode}_$$corner.log)"; \
	done; done; exit $$status

check-outline:
	openroad -exit -no_init -threads 2 scripts/check_outline.tcl

# The kit's antenna deck made stricter (scripts/antenna_strict.sh), on the
# top's GDS with the partitions in it: nets across a partition's edge, whose
# abstract gives no antenna values, are judged here
ANTENNA_GDS ?= $(ORFS_WORK)/results/$(PLATFORM)/sic_demod/$(CHECK_TOP_VARIANT)/6_final.gds
check-antenna-strict:
	scripts/antenna_strict.sh $(ANTENNA_GDS) sic_demod $(CHECK_RESULTS)/antenna_strict

check-ir:
	IR_LEVEL=user_demod IR_DB=$(ORFS_WORK)/results/$(PLATFORM)/user_demod/$(CHECK_PARTITION_VARIANT)/6_final.odb \
	  IR_SPEF=$$(ls $(CHECK_PARTITION_RUN)/parasitics/typ_*.spef) \
	  IR_RESULTS=$(CHECK_RESULTS)/ir_drop openroad -exit -no_init -threads 2 scripts/ir_drop.tcl
	IR_LEVEL=sic_demod IR_DB=$(ORFS_WORK)/results/$(PLATFORM)/sic_demod/$(CHECK_TOP_VARIANT)/6_final.odb \
	  IR_VIEWS=$(BUILD)/views/user_demod/$(CHECK_PARTITION_VARIANT) IR_SPEF=$$(ls $(CHECK_TOP_RUN)/parasitics/typ_*.spef) \
	  IR_RESULTS=$(CHECK_RESULTS)/ir_drop openroad -exit -no_init -threads 2 scripts/ir_drop.tcl

# The top's DRC markers against the kit's SRAMs inside the partitions: it
# stands in for the sign-off drc item of the top while that item counts the
# kit SRAM's own markers (signoff/pending, sic_demod:drc)
DRC_RUN ?= $(BUILD)/signoff/sic_demod/drc
# The partition outputs whose top paths miss the output hold budget, for
# the top's budget ECO (flow/sic_demod/eco_budget_hold.tcl): the check's
# func sessions at both corners, every pin below BUDGET_HOLD_TARGET listed,
# into the committed flow/sic_demod/budget_hold_pins.txt. The sessions
# fail while pins miss, so their verdicts are read by the generator, which
# stops on a log without one.
BUDGET_HOLD_TARGET ?= 0.05
budget-hold-list:
	mkdir -p $(CHECK_RESULTS)
	for corner in slow fast; do \
	  FLAT_MODE=func FLAT_CORNER=$$corner BUDGETS_LIST_BELOW=$(BUDGET_HOLD_TARGET) $(STA) scripts/check_budgets.tcl \
	    > $(CHECK_RESULTS)/budget_hold_$$corner.log 2>&1 || true; \
	done
	scripts/budget_hold_list.py $(BUDGET_HOLD_TARGET) $(CHECK_RESULTS)/budget_hold_slow.log \
	  $(CHECK_RESULTS)/budget_hold_fast.log flow/sic_demod/budget_hold_pins.txt \
	  "the top in $(FLAT_TOP_RUN) with the partition in $(FLAT_PARTITION_RUN), commit $$(git rev-parse --short HEAD)"

check-drc-markers:
	$(PYTHON_EXE) scripts/check_drc_markers.py $(DRC_RUN)/checked.gds sic_demod \
	  $(DRC_RUN)/front.lyrdb $(DRC_RUN)/back.lyrdb $(DRC_RUN)/wells.lyrdb

# Scan shift through every chain of both final netlists, and the four-state
# reset check in Icarus on the RTL and on the synthesized netlists
check-scan:
	scripts/scan_shift.py --level both --stage 6_final --work $(CHECK_RESULTS)/scan_shift \
	  --partition-odb $(ORFS_WORK)/results/$(PLATFORM)/user_demod/$(CHECK_PARTITION_VARIANT)/6_final.odb \
	  --top-odb $(ORFS_WORK)/results/$(PLATFORM)/sic_demod/$(CHECK_TOP_VARIANT)/6_final.odb

check-four-state:
	FOURSTATE_SOURCE=rtl scripts/fourstate.sh
	FOURSTATE_SOURCE=netlist scripts/fourstate.sh

# Bench runs with the RTL assertions bound in, the region resets' check
# included (RTL_CHECKS_REGION_RESETS=0 leaves it out)
export RTL_CHECKS_REGION_RESETS ?= 1
check-rtl:
	scripts/rtl_checks.py

# Each own check must reject its wrong input, for the reason it was made wrong
# The ECO's share check gets a 32 by 32 bit product in place of the weight,
# mapped and inserted as the ECO does it.
ECO_FAULT = $(BUILD)/eco_share_fault
check-eco-share-fault:
	mkdir -p $(CHECKS)
	rm -rf $(ECO_FAULT)
	mkdir -p $(ECO_FAULT)/delta
	cp -r rtl $(ECO_FAULT)/rtl
	patch -s -d $(ECO_FAULT)/rtl -p2 < tests/cases/check_eco_share_fault/oversized.patch
	ECO_RTL=$(ECO_FAULT)/rtl ECO_DELTA=$(ECO_FAULT)/delta \
	  yosys -q -l $(ECO_FAULT)/delta/synth.log -c flow/user_demod/eco_weight_synth.tcl
	ECO_START_DB=$(ECO_START_DB) ECO_DELTA=$(ECO_FAULT)/delta/weight_scale.v ECO_FAULT_DB=$(ECO_FAULT)/6_final.odb \
	  openroad -exit -no_init -threads 2 tests/cases/check_eco_share_fault/insert.tcl > $(ECO_FAULT)/insert.log 2>&1
	ECO_SHARE_START=$(ECO_START_DB) ECO_SHARE_RESULT=$(ECO_FAULT)/6_final.odb \
	  openroad -exit -no_init -threads 2 scripts/check_eco_share.tcl > $(CHECKS)/fault_eco_share.log 2>&1; \
	  test $$? -ne 0 && grep -q "check_eco_share: FAIL (.* over 3.0%)" $(CHECKS)/fault_eco_share.log
check-own-faults: check-eco-share-fault
	mkdir -p $(CHECKS)
	mkdir -p $(CHECKS)/antenna_strict_fault
	$(PYTHON_EXE) tests/cases/antenna_strict_fault/make_gds.py $(CHECKS)/antenna_strict_fault/fault.gds
	! scripts/antenna_strict.sh $(CHECKS)/antenna_strict_fault/fault.gds ANTENNA_FAULT $(CHECKS)/antenna_strict_fault \
	  > $(CHECKS)/fault_antenna_strict.log 2>&1
	grep -q "over: Ant.b_Metal1 ratio 1384" $(CHECKS)/fault_antenna_strict.log
	! scripts/scan_shift.py --level user_demod --stage 6_final --faults tests/cases/scan_shift_fault/chain_edits.txt \
	  > $(CHECKS)/fault_scan.log 2>&1
	grep -q "scan_shift: FAIL" $(CHECKS)/fault_scan.log
	! scripts/fourstate.sh tests/cases/fourstate_fault > $(CHECKS)/fault_fourstate.log 2>&1
	grep -q "fourstate: FAIL" $(CHECKS)/fault_fourstate.log
	! scripts/rtl_checks.py --runs reg_reset --faults tests/cases/rtl_checks_fault/two_banks.edits \
	  > $(CHECKS)/fault_rtl_select.log 2>&1
	grep -q "selected together" $(CHECKS)/fault_rtl_select.log
	! scripts/rtl_checks.py --runs reg_reset --faults tests/cases/rtl_checks_fault/late_region.edits \
	  > $(CHECKS)/fault_rtl_region.log 2>&1
	grep -q "some regions released and some not" $(CHECKS)/fault_rtl_region.log
	! scripts/rtl_checks.py --runs core_reset --faults tests/cases/rtl_checks_fault/async_context.edits \
	  > $(CHECKS)/fault_rtl_sram_pins.log 2>&1
	grep -q "ASSERTION sram pins: .*u_ctx.* changed between clk edges" $(CHECKS)/fault_rtl_sram_pins.log
	FLAT_PARTITION_SPEF=tests/cases/flat_timing_fault/partition.spef $(STA) scripts/flat_timing.tcl \
	  > $(CHECKS)/fault_flat.log 2>&1; test $$? -ne 0 && grep -q "FAIL (parasitics missing" $(CHECKS)/fault_flat.log
	BUDGETS_SDC=tests/cases/check_budgets_fault/user_demod.func.sdc $(STA) scripts/check_budgets.tcl \
	  > $(CHECKS)/fault_budgets.log 2>&1; test $$? -ne 0 && grep -q "input setup" $(CHECKS)/fault_budgets.log
	scripts/budget_hold_list.py 0.05 tests/cases/budget_hold_fault/slow.log tests/cases/budget_hold_fault/slow.log \
	  $(CHECKS)/fault_budget_hold.txt > $(CHECKS)/fault_budget_hold.log 2>&1; \
	  test $$? -ne 0 && grep -q "pass_user\[3\] misses in max" $(CHECKS)/fault_budget_hold.log
	$(PYTHON_EXE) scripts/check_drc_markers.py $(TOP_FINAL_RESULTS)/6_final.gds sic_demod tests/cases/drc_markers_fault/outside.lyrdb \
	  > $(CHECKS)/fault_drc_markers.log 2>&1; test $$? -ne 0 && grep -q "1 of 2 markers outside" $(CHECKS)/fault_drc_markers.log
	OUTLINE_TOP=tests/cases/check_outline_fault/sic_demod.def OUTLINE_PARTITION_LEF=$(ECO_VIEWS)/user_demod.lef openroad -exit -no_init -threads 2 scripts/check_outline.tcl \
	  > $(CHECKS)/fault_outline.log 2>&1; test $$? -ne 0 && grep -q "channel u_demod0-u_demod1 60.00 um" $(CHECKS)/fault_outline.log
	IR_LEVEL=user_demod IR_LIMITS=tests/cases/ir_drop_fault/user_demod.limits.toml IR_RESULTS=$(CHECKS)/ir_drop_fault \
	  openroad -exit -no_init -threads 2 scripts/ir_drop.tcl \
	  > $(CHECKS)/fault_ir.log 2>&1; test $$? -ne 0 && grep -q "FAIL (VDD" $(CHECKS)/fault_ir.log
	IR_DB=tests/cases/ir_drop_rail_fault/user_demod.def IR_RESULTS=$(CHECKS)/ir_drop_rail_fault \
	  openroad -exit -no_init -threads 2 scripts/ir_drop.tcl \
	  > $(CHECKS)/fault_ir_rails.log 2>&1; test $$? -ne 0 && grep -q "FAIL (VSS rails: 1 stretches" $(CHECKS)/fault_ir_rails.log

# Every level from a clean checkout to GDS, then the sign-off command and
# the project's own checks. It takes hours and runs outside CI;
# scripts/release.sh runs its parts side by side and lists each failure
# instead of stopping at the first. The partition's ECO runs in three
# rounds, each on the sign-off extraction of the layout before it
# (runs/partition_signoff.rst): eco3 repairs slew, fanout, setup with 0.15
# ns of margin and hold; eco4 only resizes for setup, with 0.1 ns, so that
# its nets keep the routes that were extracted; eco5 only sizes up the reset
# tree, so that the reset bypass in shift meets the partition's 3.2 ns share
# of the crossing bound (constraints/user_demod.reset_budget.sdc). The top
# is built on the views and GDS of eco5, then through its ECO chain (make
# sic_demod-top-eco: clock repeaters and timing rounds, runs/mended_rtl.rst)
# to the variant TOP_FINAL.
PARTITION_FINAL = eco5
ECO_VIEWS = $(BUILD)/views/user_demod/$(PARTITION_FINAL)
ECO_GDS = $(ORFS_WORK)/results/$(PLATFORM)/user_demod/$(PARTITION_FINAL)/6_final.gds
ECO_PARTITION = PARTITION_VARIANT=$(PARTITION_FINAL) VIEW_STAGE=6_final PARTITION_VIEWS=$(ECO_VIEWS) PARTITION_GDS=$(ECO_GDS)

# The partition's ECO rounds, each on the sign-off extraction of the one
# before, as file targets so that a round whose inputs are unchanged is kept
PARTITION_ROOT = $(ORFS_WORK)/results/$(PLATFORM)/user_demod

$(PARTITION_ROOT)/eco3/6_final.gds: $(PARTITION_ROOT)/base/6_final.gds $(ECO_SCRIPTS)
	signoff run signoff/user_demod.toml --only parasitics -D variant=base \
	  --out $(BUILD)/signoff/user_demod.base -j $(NUM_CORES)
	$(MAKE) user_demod-eco FLOW_VARIANT=base ECO_VARIANT=eco3 ECO_SETUP_MARGIN=0.15 \
	  ECO_SPEF_DIR=$(BUILD)/signoff/user_demod.base/parasitics

$(PARTITION_ROOT)/eco4/6_final.gds: $(PARTITION_ROOT)/eco3/6_final.gds
	signoff run signoff/user_demod.toml --only parasitics -D variant=eco3 \
	  --out $(BUILD)/signoff/user_demod.eco3 -j $(NUM_CORES)
	$(MAKE) user_demod-eco FLOW_VARIANT=eco3 ECO_VARIANT=eco4 ECO_SETUP_MARGIN=0.1 \
	  "ECO_SETUP_ARGS=-skip_buffering -skip_pin_swap" ECO_SPEF_DIR=$(BUILD)/signoff/user_demod.eco3/parasitics

$(PARTITION_ROOT)/eco5/6_final.gds: $(PARTITION_ROOT)/eco4/6_final.gds $(CURDIR)/constraints/user_demod.reset_budget.sdc
	signoff run signoff/user_demod.toml --only parasitics -D variant=eco4 \
	  --out $(BUILD)/signoff/user_demod.eco4 -j $(NUM_CORES)
	$(MAKE) user_demod-eco FLOW_VARIANT=eco4 ECO_VARIANT=eco5 ECO_SETUP_MARGIN=0.1 \
	  "ECO_SETUP_ARGS=-skip_buffering -skip_buffer_removal -skip_pin_swap -skip_size_down" \
	  ECO_EXTRA_SDC=$(CURDIR)/constraints/user_demod.reset_budget.sdc ECO_SPEF_DIR=$(BUILD)/signoff/user_demod.eco4/parasitics

$(PARTITION_ROOT)/base/6_final.gds:
	$(MAKE) user_demod-final FLOW_VARIANT=base

# The parts of make signoff, which scripts/release.sh runs side by side where
# they do not depend on each other
release-partition:
	$(MAKE) user_demod-final FLOW_VARIANT=base
	$(MAKE) $(PARTITION_ROOT)/$(PARTITION_FINAL)/6_final.gds
	$(MAKE) user_demod-views $(ECO_PARTITION)

release-top:
	$(MAKE) $(TOP_ROOT)/base/6_final.gds
	$(MAKE) sic_demod-top-eco $(ECO_PARTITION)

release-weight:
	$(MAKE) eco-synth
	$(MAKE) user_demod-weco

release-top-weight:
	$(MAKE) sic_demod-weco

signoff:
	NUM_CORES=$(NUM_CORES) TOP_VARIANT=$(TOP_FINAL) scripts/release.sh

# Hand-off views of both levels from their final databases, before and after
# the weight ECO, under build/handoff with a MANIFEST.txt (scripts/handoff.sh).
# The sets are frozen/user_demod, weight/user_demod, frozen/sic_demod and
# weight/sic_demod. A set whose database is missing stops the target unless
# HANDOFF_LEAVE_OUT names it.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_PARTITION_ROOT ?= $(PARTITION_ROOT)
HANDOFF_TOP_ROOT ?= $(ORFS_WORK)/results/$(PLATFORM)/sic_demod
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_PARTITION ?= $(PARTITION_FINAL)
HANDOFF_PARTITION_ECO ?= $(WEIGHT_VARIANT)
HANDOFF_TOP ?= $(TOP_FINAL)
HANDOFF_TOP_ECO ?= $(WEIGHT_VARIANT)
HANDOFF_LEAVE_OUT ?=
HANDOFF_SESSIONS ?= 3
handoff:
	HANDOFF=$(HANDOFF) HANDOFF_PARTITION_ROOT=$(HANDOFF_PARTITION_ROOT) HANDOFF_TOP_ROOT=$(HANDOFF_TOP_ROOT) \
	  HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_PARTITION=$(HANDOFF_PARTITION) \
	  HANDOFF_PARTITION_ECO=$(HANDOFF_PARTITION_ECO) HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_TOP_ECO=$(HANDOFF_TOP_ECO) \
	  HANDOFF_LEAVE_OUT="$(HANDOFF_LEAVE_OUT)" HANDOFF_SESSIONS=$(HANDOFF_SESSIONS) scripts/handoff.sh

clean:
	rm -rf $(ORFS_WORK) $(BUILD)/views
