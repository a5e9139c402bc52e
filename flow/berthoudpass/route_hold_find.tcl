# Top hold ECO on the detailed route, first session: find the endpoints
#
# The top's hold repair runs on estimated wires, after the tree and after
# global routing. In run r21 one path into bp_core (u_lane0/lane_valid to
# lane0_valid) had 0.15 ns at global route and -0.040 ns at the fast corner
# in sign-off, whose parasitics are the routed wires. This session extracts
# the routed wires, reads them at each corner's scale as sign-off does, holds
# the scan controls low as sign-off's functional mode does, and lists each
# register or bp_core input whose hold slack is under the margin, with the
# delay cells that it takes (one for each 0.2 ns short) if its setup slack at
# the slow corner leaves room for them. route_hold_eco.tcl puts them in, in a
# session of its own: extraction rewrites the wires in memory, and detailed
# routing in the same session then began from 100,872 violations.
#
# Endpoints on chip ports and on out_clk are left out: the output window is
# balanced by the forwarded clock's own stage, and with two corners in one
# session a generated clock's latency mixes them. Each endpoint left out under
# the margin is printed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../common/corner_spef.tcl

set margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : 0.05}]
# The setup slack that an endpoint must keep at the slow corner for each delay cell
set setup_cost [expr {[info exists ::env(ROUTE_HOLD_SETUP_COST)] ? $::env(ROUTE_HOLD_SETUP_COST) : 0.8}]
set_case_analysis 0 [get_ports {scan_en test_mode}]

set spef $::env(RESULTS_DIR)/5_route_hold_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_corner_spefs $spef
puts [format "route hold eco before: setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
# Read every path end before any other search, which frees them
set found {}
foreach path_end $ends {
  lappend found [list [get_property $path_end endpoint] [get_property $path_end slack] \
    [get_name [get_property $path_end endpoint_clock]]]
}
set list [open $::env(RESULTS_DIR)/5_route_hold_eco.txt w]
set seen [dict create]
set listed 0
set left_out 0
foreach item $found {
  lassign $item pin slack clock
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  if {[$pin is_top_level_port] || $clock eq "out_clk"} {
    puts [format "route hold eco: left out %s (%s), hold slack %.3f ns" $name $clock $slack]
    incr left_out
    continue
  }
  set cells [expr {int(ceil(($margin - $slack) / 0.2))}]
  set setup_paths [find_timing_paths -path_delay max -to $pin]
  set setup_slack [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
  if {$setup_slack < $cells * $setup_cost} {
    puts [format "route hold eco: left out %s, hold %.3f ns, setup %.3f ns leaves no room for %d delay cells" \
      $name $slack $setup_slack $cells]
    incr left_out
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  puts $list [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $cells $slack $setup_slack]
  puts [format "route hold eco: %s hold %.3f ns, setup %.3f ns, %d delay cells" $name $slack $setup_slack $cells]
  incr listed
}
close $list
puts "route hold eco: $listed endpoints under $margin ns listed, $left_out left out"
