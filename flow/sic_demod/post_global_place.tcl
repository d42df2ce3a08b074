# After global placement: the regions, the scan chains, then the fanout trees
source $::env(FLOW_DIR)/sic_demod/regions.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/sic_demod/fanout_trees.tcl
