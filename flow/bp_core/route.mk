# Core partition clock tree and routing settings

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_BP_CORE)/clock.tcl

# Routing and finish
# Skip repair at global route, which takes longer than the tree stage here; the clock tree hook has
# repaired setup and hold, and what is left is mended by an ECO on the routed database.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_BP_CORE)/hooks/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export SKIP_REPORT_METRICS = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
