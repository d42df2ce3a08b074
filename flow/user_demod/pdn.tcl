# Partition power grid on Metal5 and TopMetal1, supply pins on TopMetal1
source $::env(FLOW_DIR)/common/supplies.tcl

# Core grid
# Metal1 rails join TopMetal1 straps directly. Metal5 straps in the core would
# cross the via stacks of the other net, so Metal5 carries supply only over
# the SRAM.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Context SRAM
# Its supply pins are upright Metal4 bars along the pin edge, which the core
# grid never reaches, so Metal5 straps cross them.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE \
  -orient {R0 MX MY R180} -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)] -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 10.08 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
