# Timing of the top on its global routes, after the flow's global routing
# and its repairs (SKIP_INCREMENTAL_REPAIR = 0 in config.mk). The repairs had
# been skipped while the channel was 160 um high: next to the overflow that
# it left, their incremental rerouting stopped on a maze-routing error
# (GRT-0183, heap underflow on u_bank_w0_b1/net4278). The last violations
# are repaired by the ECO on the routed database (flow/common/eco.tcl).
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
