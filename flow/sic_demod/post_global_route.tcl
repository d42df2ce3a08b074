# Timing of the top on its global routes, after the flow's global routing
# The top's router is allowed to leave the last single-track overflows to the
# detailed router (GLOBAL_ROUTE_ARGS in config.mk). The flow's repair block
# after global routing is skipped (SKIP_INCREMENTAL_REPAIR): in a resumed
# route its incremental rerouting of the repaired nets stopped on a
# maze-routing error (GRT-0183, heap underflow on u_bank_w0_b1/net4278) next
# to that overflow (runs/top_routing.rst). The repairs after the clock tree
# stand, and the last violations are repaired by the ECO on the routed
# database (flow/common/eco.tcl).
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
