# Hold repair in shift mode, after the clock tree
#
# The flow repairs setup and hold with the functional constraints. In shift mode
# every lane register is clocked from core_clk through its lane's clock mux and
# tree, and the scan inputs and the lanes' read-pointer synchronizers then see
# hold paths that the functional mode does not time. A session holds one set of
# constraints, so this pass runs in a session of its own on the clock-tree
# database, with both corners loaded, and writes it back.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_HOLD_IN)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

puts [format "shift hold before repair: worst %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -format end -group_path_count 20

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "shift hold after repair: worst %.3f ns" $worst]
report_checks -path_delay min -format end -group_path_count 20
write_db $::env(SHIFT_HOLD_OUT)
