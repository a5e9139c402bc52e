# Slack, cell count and area of the partition's global-route database, with global-route parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../common/corner_spef.tcl
scale_corner_wire_rc
estimate_parasitics -global_routing
# Worst of both corners, as the flow loads them together
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match "sg13g2_fill*" [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
puts [format "grt standard cells %d, %.0f um2" $cells $area]
report_checks -path_delay max -format end -group_path_count 8
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format end -group_path_count 8

# Functional mode as sign-off times it, with the scan controls held low
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "func mode, scan controls held low"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay max -format end -group_path_count 20
