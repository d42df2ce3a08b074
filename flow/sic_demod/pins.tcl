# Top pins
source $::env(FLOW_DIR)/common/pin_groups.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Front end and core clock at the north edge centre
pin_span top $centre_x 80 {fe_* clk}

# Decoder link at the south edge centre, below the merge
pin_span bottom $centre_x 80 {dec_*}

# Register port, resets, SRAM test and scan on the west edge, level with
# the channel, where reg_if, csr and bist_ctrl sit: lower down they would
# face partition 0 and could only cross it on TopMetal1. The macros are
# placed after the pins, so the channel comes from the outline.
set sram [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set partition [[ord::get_db] findMaster user_demod]
set core [$block getCoreArea]
set row_bottom [expr {([$core yMax] - [$sram getHeight]) / double($dbu)}]
set partition_top [expr {([$core yMin] + [$partition getHeight]) / double($dbu) + $::env(MERGE_BAND)}]
pin_span left [expr {($row_bottom + $partition_top) / 2.0}] 300 {reg_* rst_n bist_* scan_*}

place_constrained_pins
