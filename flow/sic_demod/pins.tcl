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
# the channel, where reg_if, csr and bist_ctrl sit; at the middle of the edge
# they faced partition 0, and their nets could only cross it on TopMetal1
# The SRAMs are placed after the pins, so the channel comes from the outline:
# window row 0 hangs from the core's north edge and the channel lies below it
set sram [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set channel_y [expr {$core_top - [$sram getHeight] / double($dbu) - $::env(CHANNEL_HEIGHT) / 2.0}]
pin_span left $channel_y 400 {reg_* rst_n bist_* scan_*}

place_constrained_pins
