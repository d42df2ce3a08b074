# Top power grid on TopMetal1 and TopMetal2, supply pins on TopMetal2
source $::env(FLOW_DIR)/common/supplies.tcl

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Core ring in the die margin
# The partitions fill the strip from west to east, and the TopMetal1 straps
# stop at their keep-out, so north of them the grid reached the rest only
# where a strap fell into a 20 um channel between two partitions. At a
# 75.6 um pitch one VDD strap did and no VSS strap, which left VSS north of
# the partitions floating (PSM-0069). The ring's TopMetal1 sides join every
# TopMetal2 stripe at both ends of the strip. It stands 4 um off the core
# edge because pdngen drops a ring side that runs 2 um from a partition.
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 2.0 -spacings 2.0 -core_offsets 4.0

# Residual SRAMs, Metal5 straps across their Metal4 supply pins
# Metal5 is the only horizontal signal layer over the SRAM rows, so the
# straps stand 40.32 um apart; at 10.08 um the rows left the long buses no
# horizontal capacity and the channel overflowed (runs/top_routing.rst).
define_pdn_grid -macro -name sram -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE \
  -orient {R0 MX MY R180} -halo [list $::env(PDN_MACRO_HALO) $::env(PDN_MACRO_HALO)] -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 40.32 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions, joined where the TopMetal2 straps cross their TopMetal1 pins
# They reach the west and east core edges, so their keep-out stops at their
# sides to let the ring's TopMetal1 sides pass.
define_pdn_grid -macro -name partition -cells user_demod -voltage_domains CORE \
  -orient {R0} -halo [list 0 $::env(PDN_MACRO_HALO) 0 $::env(PDN_MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
