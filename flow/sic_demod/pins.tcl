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

# Register port, resets, SRAM test and scan on the west edge
pin_span left $centre_y 400 {reg_* rst_n bist_* scan_*}

place_constrained_pins
