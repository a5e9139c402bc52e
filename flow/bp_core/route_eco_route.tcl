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

# Derate no layer
# The wires that stay in place already take their tracks, and derating on top of them left the ECO's nets so
# little room in the column and channels that its global route crossed the SRAMs on Metal4, where their supply
# pins and the grid's vias leave none (86 Metal4 shorts in run r19; about 1,500 violations after nine passes of
# a second round with the stage's or the platform's derating, most of them shorts to VDD and VSS over SRAMs)
set_global_routing_layer_adjustment Metal2-Metal5 0
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Count the guides on Metal4 over the SRAMs, above their pin strips
set block [ord::get_db_block]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_boxes [$inst getBBox]
  }
}
set strip [expr {45 * [$block getDbUnitsPerMicron]}]
set crossing_nets 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "Metal4"} {
      continue
    }
    set box [$guide getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set over 0
    foreach sram $sram_boxes {
      if {$x > [$sram xMin] && $x < [$sram xMax] && $y > [$sram yMin] + $strip && $y < [$sram yMax]} {
        set over 1
      }
    }
    if {$over} {
      incr crossing_nets
      break
    }
  }
}
puts "route eco: $crossing_nets nets with Metal4 guides over the SRAMs"
# Nine iterations, as a round of the routing stage (route_round.tcl)
set iterations [expr {[info exists ::env(ROUTE_ROUND_ITERATIONS)] ? $::env(ROUTE_ROUND_ITERATIONS) : 8}]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $iterations -verbose 1]
detailed_route {*}$route_args

if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
