# Core partition detailed routing, one round
#
# The router's first iterations on the global routes take about 90 minutes
# here, so they are a stage of their own (route_start.odb). The rest runs in
# rounds of nine iterations, each in a session of its own that carries on from
# the wires that the round before wrote, since each start of the router runs
# its cheap first iterations again: in run r16 the first nine iterations from
# route_start.odb took 1,582 violations to 424 in 55 minutes, and the ninth to
# thirteenth took 17 and 13 minutes each. A second round in the same session
# started from 848 violations, twice the count that the first had left, and
# did not fall, so the rounds do not share a session. The make rule decides
# how many rounds run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set iterations [expr {[info exists ::env(ROUTE_ROUND_ITERATIONS)] ? $::env(ROUTE_ROUND_ITERATIONS) : 8}]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
file delete -force $report
detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $iterations -drc_report_iter_step 5 -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# The count that the make rule reads
if {![file exists $report]} {
  error "route_round: the router wrote no violation report"
}
set channel [open $report]
set count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route_round: $count violations"
