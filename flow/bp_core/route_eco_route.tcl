# Core partition timing ECO, third session: route the changes
#
# Routes the database that route_eco_apply.py wrote: global routing of the
# whole design for the guides that detailed routing reads, detailed routing
# (the nets that kept their wires keep them), one round of antenna repair for
# the rerouted nets, fill, and the slack on the wires extracted again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco_applied.odb 5_route.sdc
set_propagated_clock [all_clocks]
global_connect

proc report_eco_slack { label } {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts [format "route eco %s: setup %.3f ns, tns %.3f ns, hold %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  unset_case_analysis [get_ports {scan_en test_mode}]
}

source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
# Nine iterations, as a round of the routing stage (route_round.tcl)
set iterations [expr {[info exists ::env(ROUTE_ROUND_ITERATIONS)] ? $::env(ROUTE_ROUND_ITERATIONS) : 8}]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $iterations -verbose 1]
detailed_route {*}$route_args

# Repair the antennas that the rerouted nets broke, once
if {[check_antennas] > 0 && [repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_route_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} {
  error "Design has unrouted nets."
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_route_eco.spef
report_eco_slack after
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
