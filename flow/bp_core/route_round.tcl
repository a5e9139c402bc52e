# Core partition detailed routing, one round of passes
#
# The router's first passes on the global routes take about 90 minutes here,
# so they are a stage of their own (route_start.odb, passes 0 to 6), and the
# rest runs in rounds, each a session of its own that starts from the wires
# that the round before wrote. The database can only be written when the
# router ends, so a round that is stopped keeps nothing, and rounds are short.
#
# A plain detailed_route on a routed database starts the router's schedule of
# passes again at pass 0. In run r16 that took the 1,582 violations of
# route_start.odb to 424 in nine passes (55 minutes) and then spent 13 to 17
# minutes a pass, and a new session on the 424 left them at 424 through its
# first passes. So a round here steps the router through passes ROUTE_FROM to
# ROUTE_TO of its own schedule: the router is set up without routing, one pass
# with the settings of pass 0 but incremental rip-up finds the violations again,
# as a plain detailed_route does on a routed database (the first session from
# route_start.odb went from 1,582 to 1,577 in it), and then each pass runs with
# the schedule's settings. Stepped by hand, pass 0's own rip-up of everything
# (mode 1) took a database with 424 violations to 33,590 within 30% of the
# pass, and an incremental pass with no maze iterations found no violation at
# all, so neither can serve for that.
#
# The settings below are those of the router's built-in schedule (its
# strategy table, in OpenROAD's src/drt/src/dr/FlexDR.cpp), for passes 7 to
# 64: clip size, offset, maze iterations, route-shape cost, marker cost and
# fixed-shape cost (route-shape and fixed-shape costs in units of 8, the marker
# cost in units of 32, the router's own base costs), marker decay, rip-up mode
# (0 violations, 1 all, 2 near violations) and whether to follow the guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set schedule {
  7  {7 -4  8  1 1   2 0.950 0 0}   8 {7 -5  8  1 1   2 0.950 0 0}   9 {7 -6  8  1 1   2 0.950 0 0}
  10 {7  0  8  2 1   3 0.950 0 0}  11 {7 -1  8  2 1   3 0.950 0 0}  12 {7 -2  8  2 1   3 0.950 0 0}
  13 {7 -3  8  2 1   3 0.950 0 0}  14 {7 -4  8  2 1   3 0.950 0 0}  15 {7 -5  8  2 1   4 0.950 0 0}
  16 {7 -6  8  2 1   4 0.950 0 0}  17 {7 -3  8  1 1   4 0.950 1 0}  18 {7  0  8  4 1   4 0.950 0 0}
  19 {7 -1  8  4 1   4 0.950 0 0}  20 {7 -2  8  4 1  10 0.950 0 0}  21 {7 -3  8  4 1  10 0.950 0 0}
  22 {7 -4  8  4 1  10 0.950 0 0}  23 {7 -5  8  1 1  10 0.950 2 0}  24 {7 -6  8  4 1  10 0.950 0 0}
  25 {5 -2  8  1 1  10 0.950 1 0}  26 {7  0  8  8 2  10 0.950 0 0}  27 {7 -1  8  8 2  10 0.950 0 0}
  28 {7 -2  8  8 2  10 0.950 0 0}  29 {7 -3  8  8 2  10 0.950 0 0}  30 {7 -4  8  1 1  50 0.950 2 0}
  31 {7 -5  8  8 2  50 0.950 0 0}  32 {7 -6  8  8 2  50 0.950 0 0}  33 {3 -1  8  1 1  50 0.950 1 0}
  34 {7  0  8 16 4  50 0.950 0 0}  35 {7 -1  8 16 4  50 0.950 0 0}  36 {7 -2  8 16 4  50 0.950 0 0}
  37 {7 -3  8  1 1  50 0.950 2 0}  38 {7 -4  8 16 4  50 0.950 0 0}  39 {7 -5  8 16 4  50 0.950 0 0}
  40 {7 -6  8 16 4 100 0.990 0 0}  41 {3 -2  8  1 1 100 0.990 1 0}  42 {7  0 16 16 4 100 0.990 0 0}
  43 {7 -1 16 16 4 100 0.990 0 0}  44 {7 -2 16  1 1 100 0.990 2 0}  45 {7 -3 16 16 4 100 0.990 0 0}
  46 {7 -4 16 16 4 100 0.990 0 0}  47 {7 -5 16 16 4 100 0.990 0 0}  48 {7 -6 16 16 4 100 0.990 0 0}
  49 {3  0  8  1 1 100 0.990 1 0}  50 {7  0 32 32 8 100 0.999 0 0}  51 {7 -1 32  1 1 100 0.999 2 0}
  52 {7 -2 32 32 8 100 0.999 0 0}  53 {7 -3 32 32 8 100 0.999 0 0}  54 {7 -4 32 32 8 100 0.999 0 0}
  55 {7 -5 32 32 8 100 0.999 0 0}  56 {7 -6 32 32 8 100 0.999 0 0}  57 {3 -1  8  1 1 100 0.999 1 0}
  58 {7  0 64  1 1 100 0.999 2 0}  59 {7 -1 64 64 16 100 0.999 0 0} 60 {7 -2 64 64 16 100 0.999 0 0}
  61 {7 -3 64 64 16 100 0.999 0 0} 62 {7 -4 64 64 16 100 0.999 0 0} 63 {7 -5 64 64 16 100 0.999 0 0}
  64 {7 -6 64 64 16 100 0.999 0 0}
}

# A pass's arguments, its costs scaled to the router's base costs
proc pass_arguments { pass } {
  lassign [dict get $::schedule $pass] size offset maze shape marker fixed decay ripup guides
  return [list $size $offset $maze [expr {8 * $shape}] [expr {32 * $marker}] [expr {8 * $fixed}] $decay $ripup $guides]
}

set from $::env(ROUTE_FROM)
set to $::env(ROUTE_TO)
if {![dict exists $schedule $from] || ![dict exists $schedule $to] || $from > $to} {
  error "route_round: passes $from to $to are not in the schedule (7 to 64)"
}
set report $::env(REPORTS_DIR)/5_route_drc.rpt
file delete -force $report

# Set the router up, and find the violations again with a pass of pass 0's settings and incremental rip-up (3)
detailed_route -single_step_dr -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
drt::step_dr 7 0 3 8 0 8 0.950 3 1
puts "route_round: [drt::detailed_route_num_drvs] violations before pass $from"

for {set pass $from} {$pass <= $to} {incr pass} {
  drt::step_dr {*}[pass_arguments $pass]
  set count [drt::detailed_route_num_drvs]
  puts "route_round: pass $pass left $count violations"
  flush stdout
  if {$count == 0} {
    break
  }
}
drt::step_end
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "route_round: [drt::detailed_route_num_drvs] violations"
