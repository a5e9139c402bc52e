# Core partition antennas after detailed routing
#
# Repairs the antennas that detailed routing left, at most twice, routing
# again after each round for at most nine iterations, as the stock step does
# with its own count, then checks them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set iterations [expr {[info exists ::env(ROUTE_ROUND_ITERATIONS)] ? $::env(ROUTE_ROUND_ITERATIONS) : 8}]
set repairs 0
while {$repairs < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] > 0 && [repair_antennas]} {
  file delete -force $report
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $iterations -verbose 1
  incr repairs
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
puts "route_antennas: $repairs rounds of repair"
if {$repairs > 0} {
  set channel [open $report]
  puts "route_antennas: [regexp -all -line {^\s*violation type:} [read $channel]] routing violations after the repair"
  close $channel
}
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
