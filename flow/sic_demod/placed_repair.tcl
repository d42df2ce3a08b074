# Setup repair of the placed top, then the placement checks
# The top's long nets across the strip are still unsized after global
# placement, and the flow repairs timing only after the clock tree, so the
# top runs one setup repair here and legalizes again.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_gate_cloning
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_wns
report_tns

source $::env(FLOW_DIR)/common/placed.tcl
