# Core partition global route, in place of the stock step
#
# The stock step routes with the flow's GLOBAL_ROUTE_ARGS and then routes again
# incrementally after its power recovery, and that second pass stops on any
# overflow that is left (GRT-0116), even with congestion allowed. This stage does
# the same work in one pass: the pre-route hook, pin access, global routing with
# congestion allowed, and the guides and database that detailed routing reads.
# What overflow remains is in the log's congestion report and in
# reports/congestion.rpt, for detailed routing to settle or fail on.

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

source_step_tcl PRE GLOBAL_ROUTE
# The column trunk's tree is routed on Metal4 and Metal5, whose wires have the least resistance of the signal
# layers, as its wires were estimated (clock_trunk.tcl)
if {$::env(BP_CORE_CLOCK_TREE) eq "trunk"} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]

# Scale wire capacitance per corner, as sign-off's extraction does
source [file dirname [info script]]/../common/corner_spef.tcl
scale_corner_wire_rc
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics
# Setup is repaired with the scan controls held low, as sign-off's functional mode holds them, since the
# flow's constraints leave them free and their paths only matter in shift mode, at a fourth of the rate.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper -setup
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing_helper -hold

# Move what landed over an SRAM, split new nets at the channels' mouths, and legalize
source [file dirname [info script]]/mouths.tcl
source [file dirname [info script]]/snap.tcl
snap_cells_off_srams
split_channel_nets
detailed_placement
check_placement -verbose
global_connect

# Route again from the start, since the incremental pass stops on any overflow that is left
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The clock's latest arrivals at the registers and SRAMs on global-route parasitics, over the session's corners
set values {}
foreach pin [all_registers -clock_pins] {
  lappend values [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set values [lsort -real -index 0 $values]
puts [format "global route clock: %d sinks from %.3f to %.3f ns after the pin, spread %.3f ns" \
  [llength $values] [lindex $values 0 0] [lindex $values end 0] [expr {[lindex $values end 0] - [lindex $values 0 0]}]]
foreach row [concat [lrange $values 0 2] [lrange $values end-4 end]] {
  puts [format "global route clock:   %.3f %s" {*}$row]
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
