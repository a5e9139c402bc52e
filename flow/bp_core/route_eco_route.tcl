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
# Keep the new global routes off Metal4 over the SRAMs, outside their pin strip: in run r19 the
# ECO's global route sent signal wires up across them there, and most of its Metal4 shorts stood in those lines
set sram_boxes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  # The pin strip is on the master's south edge, which a mirror about the x axis turns north
  if {[$inst getOrient] in {MX R180}} {
    set region [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um}] \
      [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um - 40.0}]]
  } else {
    set region [list [expr {[$box xMin] / $um}] [expr {[$box yMin] / $um + 40.0}] \
      [expr {[$box xMax] / $um}] [expr {[$box yMax] / $um}]]
  }
  set_global_routing_region_adjustment $region -layer Metal4 -adjustment 0.99
  incr sram_boxes
}
if {$sram_boxes != 10} {
  error "route eco: $sram_boxes SRAMs found, not 10"
}
puts "route eco: Metal4 kept off $sram_boxes SRAMs"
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
