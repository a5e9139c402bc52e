# Core partition timing ECO, third session: route the changes
#
# Routes the database that route_eco_apply.py wrote: global routing of the
# whole design for the guides that detailed routing reads, and detailed routing
# (the nets that kept their wires keep them). Antenna repair follows in a
# session of its own (route_antennas.tcl), since in this session the router
# refused the guides once the repair had routed globally again (DRT-0352,
# congested guides); fill cells follow as in the routing stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco_applied.odb 5_route.sdc
set_propagated_clock [all_clocks]
global_connect

source $::env(FASTROUTE_TCL)

# Derate Metal2 and Metal3 as the partition's global route stage does
# With the platform's derating of those layers alone, the ECO's global route sent wires up across the SRAMs on
# Metal4, where the SRAMs' supply pins and the grid's vias leave no room (86 Metal4 shorts in run r19, and 1,547
# violations after nine passes of a second ECO round, most of them shorts to VDD and VSS over the SRAMs)
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.3
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
# Nine iterations, as a round of the routing stage (route_round.tcl)
set iterations [expr {[info exists ::env(ROUTE_ROUND_ITERATIONS)] ? $::env(ROUTE_ROUND_ITERATIONS) : 8}]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $iterations -verbose 1]
detailed_route {*}$route_args

if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
