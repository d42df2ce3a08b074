# Global routing continued from the database that the router wrote when it
# stopped on congestion (5_1_grt-failed.odb), for a level whose settings now
# allow it to leave that congestion to the detailed router. The routes are
# those that the stopped run found; the steps are the flow's own
# global_route.tcl after its routing command, followed by the level's
# POST_GLOBAL_ROUTE_TCL, so the result is that of a rerun from 4_cts.odb.
# The level's PRE_GLOBAL_ROUTE_TCL already ran before the stopped route.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt-failed.odb 4_cts.sdc

if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] < 0} {
  error "grt_resume: GLOBAL_ROUTE_ARGS does not allow congestion, so the stopped route stands"
}
if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
  error "grt_resume: the flow's incremental repair would route without -allow_congestion"
}

# The router takes its routes back from the guides in the database
log_cmd global_route -start_incremental
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_resumed.rpt

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

log_cmd global_route -start_incremental
recover_power_helper
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt

if {!$::env(SKIP_ANTENNA_REPAIR) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
  puts "Repair antennas..."
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}

puts "Estimate parasitics..."
log_cmd estimate_parasitics -global_routing
report_metrics 5 "global route"
source [file join $::env(SCRIPTS_DIR) "write_ref_sdc.tcl"]
write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
