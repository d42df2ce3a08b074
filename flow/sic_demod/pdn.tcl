# Top power grid on TopMetal1 and TopMetal2, supply pins on TopMetal2
source $::env(FLOW_DIR)/common/supplies.tcl

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Residual SRAMs, Metal5 straps across their Metal4 supply pins
define_pdn_grid -macro -name sram -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE \
  -orient {R0 MX MY R180} -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)] -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 10.08 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions, joined where the TopMetal2 straps cross their TopMetal1 pins
define_pdn_grid -macro -name partition -cells user_demod -voltage_domains CORE \
  -orient {R0} -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
