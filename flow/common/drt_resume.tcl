# Detailed routing continued on a routed database that still has
# violations (5_2_route.odb of the variant), for rounds 0 to DRT_RESUME_ITER
# (the router's -droute_end_iter).
# The router keeps the existing wires and works on the regions with
# violations, as in an ECO; the database is written back as 5_2_route.odb,
# from which the flow's fill, route and finish steps go on
# ('make do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds').
# With DRT_RESUME_ANTENNA = 1 the flow's antenna repair follows, one round of
# diodes and another detailed route, as in detail_route.tcl.
utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

if {![env_var_exists_and_non_empty DRT_RESUME_ITER]} {
  error "drt_resume: DRT_RESUME_ITER is not set"
}
set_propagated_clock [all_clocks]

set arguments [list -droute_end_iter $::env(DRT_RESUME_ITER) -verbose 1 -drc_report_iter_step 1]
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
set all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt] $arguments]

log_cmd detailed_route {*}$all_args

if {[env_var_exists_and_non_empty DRT_RESUME_ANTENNA] && $::env(DRT_RESUME_ANTENNA)} {
  if {[repair_antennas]} {
    log_cmd detailed_route {*}$all_args
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "drt_resume: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
