# Core partition timing ECO, third session: route the changes
#
# Routes the database that route_eco_apply.py wrote and route_eco_guides.py
# gave guides: detailed routing, in which the nets that kept their wires keep
# them. Antenna repair follows in a
# session of its own (route_antennas.tcl), since in this session the router
# refused the guides once the repair had routed globally again (DRT-0352,
# congested guides); fill cells follow as in the routing stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco_applied.odb 5_route.sdc
set_propagated_clock [all_clocks]
global_connect

# Count the changed nets' crossings of the SRAMs on Metal4, which the router cannot mend
source [file dirname [info script]]/sram_guides.tcl
puts "route eco: [count_sram_crossings] nets with Metal4 guides over the SRAMs"

# Nine iterations, as a round of the routing stage (route_round.tcl)
set iterations [expr {[info exists ::env(ROUTE_ROUND_ITERATIONS)] ? $::env(ROUTE_ROUND_ITERATIONS) : 8}]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $iterations -verbose 1]
detailed_route {*}$route_args

if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
