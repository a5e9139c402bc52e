# Core partition timing ECO on the routed database
#
# Global routing is repaired on its own estimates, and routing the design again
# after that repair moved the clock wires to the SRAMs enough to undo part of it.
# This round repairs setup and hold on extracted parasitics, moves only new and
# resized cells, and routes again only the nets whose pins changed or moved.
#
# The global router's incremental mode cannot serve here: the routes it rebuilds
# from the guides in a detailed-routed database do not reach every pin
# (RSZ-0074), and its closing pass stops on the overflow this partition keeps.
# So the nets that the repair changes are estimated from placement, and after
# it the whole design is routed globally again for the guides that detailed
# routing reads; the nets that kept their wires keep them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires
proc extract_routed { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route_eco.spef
  read_spef $::env(RESULTS_DIR)/5_route_eco.spef
}

# Report slack with the scan controls held low, as sign-off's functional mode does
proc report_eco_slack { label } {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts [format "route eco %s: setup %.3f ns, tns %.3f ns, hold %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  unset_case_analysis [get_ports {scan_en test_mode}]
}

estimate_parasitics -placement
extract_routed
report_eco_slack before
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10

# Note every cell's place and master, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair setup with the scan controls held low, then hold with them free
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -verbose

# Move only new and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
source [file dirname [info script]]/snap.tcl
snap_cells_off_srams
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Take the wires off every net with a new, moved or resized cell on it
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route eco: [dict size $touched] nets routed again"

# Route globally again for the guides, then route the touched nets in detail,
# then fill and connect the supplies
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Repair the antennas that the rerouted nets broke, once
if {[check_antennas] > 0 && [repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_route_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

extract_routed
report_eco_slack after
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
