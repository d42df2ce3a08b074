# Setup repair of the placed top, then the placement checks
# The top's long nets across the strip are still unsized after global
# placement, and the flow repairs timing only after the clock tree, so the
# top runs one setup repair here and legalizes again.
estimate_parasitics -placement
# Repeaters on the long nets before the setup repair. On trial ant the
# residual select chain's a21o_1 links drove 400 to 455 fF of wire between
# banks (1.4 mm) with 2.6 to 2.9 ns of slew in the sign-off extraction, and
# fanout buffers up to 1,564 fF, where the flow's estimate saw no limit
# broken (runs/top_floorplan.rst). A wire no longer than TOP_MAX_WIRE_LENGTH
# and the margins below the limits (SLEW_MARGIN, CAP_MARGIN in config.mk)
# leave room for the coupling of those parallel buses, which the estimate's
# per-layer figures leave out.
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_wns
report_tns

source $::env(FLOW_DIR)/common/placed.tcl
