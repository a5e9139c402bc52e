# Core partition clock tree and routing settings

# Clock tree
export CTS_CLUSTER_SIZE = 8
# Buffer the trunk every 400 um. At 200 um the tree was 12 to 13 buffers deep and reached the registers
# 2.76 ns after the pin at the slow corner, at 400 um 6 to 7 deep and 2.37 ns, at 600 um 2.39 ns.
export CTS_BUF_DISTANCE = 400
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_BP_CORE)/clock.tcl
# The tree: stock, one tree from the clock pin with the settings above, or trunk, a trunk down the centre column
# with 30 taps and a tree below each (clock_trunk.tcl)
export BP_CORE_CLOCK_TREE ?= stock
export PRE_CTS_TCL = $(FLOW_BP_CORE)/hooks/pre_cts.tcl

# Routing and finish
# Skip repair at global route, which takes longer than the tree stage here; the clock tree hook has
# repaired setup and hold, and what is left is mended by an ECO on the routed database.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_BP_CORE)/hooks/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
# Carry on past the overflow that global routing leaves, so that detailed routing shows where it lands.
# Antennas are repaired at global route (global_route.tcl). Detailed routing stops after 30 iterations, since
# 20 left 18 violations in run r14 and the later iterations take 2 to 10 minutes, and antenna repair after two
# rounds, each of which routes again.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export SKIP_REPORT_METRICS = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
