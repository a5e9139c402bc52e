# Core partition antenna repair on the global routes

# Repair antennas with jumpers and diodes, with a margin of 20% on the ratio, so that detailed routing
# places and routes the diodes in its first pass. Repaired only after detailed routing, 715 diodes moved
# cells across the partition and the router's next pass started from 25,864 violations (run r14).
# This runs in a session of its own on the saved global routes, since in the global-route session the
# repair's incremental reroute of 2,474 nets had not ended after 8 minutes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

repair_antennas -iterations 3 -ratio_margin 20
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
