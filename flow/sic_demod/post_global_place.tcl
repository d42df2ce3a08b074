# After global placement: the read registers' regions, then the scan chains
source $::env(FLOW_DIR)/sic_demod/regions.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
