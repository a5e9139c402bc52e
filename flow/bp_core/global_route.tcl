# Core partition global route, in place of the stock step
#
# The stock step routes with the flow's GLOBAL_ROUTE_ARGS and then routes again
# incrementally after its power recovery, and that second pass stops on any
# overflow that is left (GRT-0116), even with congestion allowed. This stage does
# the same work in one pass: the pre-route hook, pin access, global routing with
# congestion allowed, and the guides and database that detailed routing reads.
# What overflow remains is in the log's congestion report and in
# reports/congestion.rpt, for detailed routing to settle or fail on.

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
