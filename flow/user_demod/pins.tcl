# Partition pins
source $::env(FLOW_DIR)/common/pin_groups.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Broadcast, regeneration, pass, context, report, test and clock at the north edge centre.
# The span stays inside the drop gap that the top leaves above each partition.
pin_span top $centre_x 160 {bc_* rg_* pass_* cfg_* pw_* bist_* clk rst_n scan_en scan_mode}

# Soft symbols at the south edge, east of the context SRAM
set sram_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_east [expr {max($sram_east, ($centre_x + [[$inst getMaster] getWidth] / 2.0 / $dbu))}]
  }
}
pin_span bottom [expr {$sram_east + $::env(MACRO_HALO) + 60}] 100 {sym_*}

# Scan chains run west to east
pin_span left $centre_y 40 {scan_in*}
pin_span right $centre_y 40 {scan_out*}

place_constrained_pins
