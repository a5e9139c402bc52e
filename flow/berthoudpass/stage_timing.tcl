# Stage timing at one corner

# Read one corner alone, as sign-off does, so that out_clk's latency is that corner's
set corner $::env(CORNER)
set cell_libs [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_io_slow_1p08V_3p0V_125C.lib] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_io_fast_1p32V_3p6V_m40C.lib]]
foreach name [dict get $cell_libs $corner] {
  read_liberty $::env(PLATFORM_DIR)/lib/$name
}
read_liberty $::env(BP_CORE_FLOW_VIEWS)/bp_core_flow_$corner.lib
read_db $::env(BERTHOUDPASS_DB)
set ::clock_tree_built 1
read_sdc $::env(BERTHOUDPASS_SDC)

# Take extracted parasitics once routed, else estimate them from placement
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(BERTHOUDPASS_SPEF)] && $::env(BERTHOUDPASS_SPEF) ne "" } {
  read_spef $::env(BERTHOUDPASS_SPEF)
  set parasitics "extracted, $::env(BERTHOUDPASS_SPEF)"
} else {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires as Metal4"
}

set report [open $::env(BERTHOUDPASS_REPORT) w]
puts $report "Timing of [current_design] at the $corner corner, clocks propagated, from $::env(BERTHOUDPASS_DB)"
puts $report "Parasitics $parasitics"

# Summarize setup and hold
puts $report "\n== summary"
foreach { check delay } { setup max hold min } {
  set failing [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -slack_max 0.0]]
  puts $report [format "%-5s WNS %.3f ns, TNS %.3f ns, failing endpoints %d" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $delay]] [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]] $failing]
}

# Count standard cells, fill cells aside
set cells 0
set area 0.0
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![string match CORE* [$master getType]] } {
    continue
  }
  if { [string match sg13g2_fill_* [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [$master getName] eq "sg13g2_antennanp" } {
    incr diodes
  }
}
puts $report [format "standard cells %d (%d antenna diodes), %.0f um2" $cells $diodes $area]

# Give each clock's arrival at its register clock pins
proc arrival_spread { pins } {
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  set values [lsearch -all -inline -not -exact $values ""]
  if { ![llength $values] } {
    return {}
  }
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

puts $report "\n== clock arrival at register clock pins (ns)"
puts $report [format "%-10s %6s %8s %8s %8s %8s" clock pins min mean max spread]
foreach clock { core_clk cam_pclk0 cam_pclk1 cam_pclk2 cam_pclk3 spi_sclk } {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    if { [get_full_name [get_property $pin clocks]] eq $clock } {
      lappend pins $pin
    }
  }
  set spread [arrival_spread $pins]
  if { ![llength $spread] } {
    error "stage_timing: no register clock pins on $clock"
  }
  lassign $spread count low mean high
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $count $low $mean $high [expr { $high - $low }]]
}
puts $report [format "%-10s %6s %8.3f" "bp_core" "pin" [get_property [get_pins u_core/core_clk] arrival_max_rise]]
set inverter [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_out_clk/c2p]] \
  -filter "direction == output"]]
set inverter_input [get_pins -of_objects $inverter -filter "direction == input"]
puts $report [format "%-10s %6s %8.3f  %s" "out_clk" "inv" [get_property $inverter_input arrival_max_rise] \
  [get_full_name $inverter_input]]

# Give each lane's data arrival less clock arrival at its capture registers
puts $report "\n== capture registers, data arrival less clock arrival (ns)"
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
puts $report [format "%-6s %5s %8s %8s %8s %8s" lane bits low high spread clock]
foreach lane { 0 1 2 3 } {
  set offsets {}
  set clocks {}
  foreach port [get_ports cam_data$lane*] {
    set pad_net [get_nets -of_objects [get_pins u_pad_cam_data${lane}_[regsub {.*\[([0-9]+)\]} [get_full_name $port] {\1}]/p2c]]
    foreach pin [get_pins -of_objects $pad_net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if { ![dict exists $registers [get_full_name $cell]] } {
        continue
      }
      set clock_pin [get_pins [get_full_name $cell]/CLK]
      lappend offsets [expr { [get_property $pin arrival_max_rise] - [get_property $clock_pin arrival_max_rise] }]
      lappend clocks [get_property $clock_pin arrival_max_rise]
    }
  }
  if { [llength $offsets] != 12 } {
    error "stage_timing: lane $lane has [llength $offsets] capture registers"
  }
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  puts $report [format "%-6s %5d %8.3f %8.3f %8.3f %8.3f" $lane 12 $low $high [expr { $high - $low }] \
    [tcl::mathfunc::max {*}$clocks]]
}

# List the worst endpoints of each check
foreach { check delay } { setup max hold min } {
  puts $report "\n== worst $check endpoints"
  set rows {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
    set clock [get_property $path_end endpoint_clock]
    lappend rows [list [get_property $path_end slack] [expr { $clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock] }] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    puts $report [format "%-8.3f %-10s %-60s %s" {*}$row]
  }
}

# Show the worst paths in full
puts $report "\n== worst paths"
close $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
  >> $::env(BERTHOUDPASS_REPORT)
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
  >> $::env(BERTHOUDPASS_REPORT)
puts "stage_timing: wrote $::env(BERTHOUDPASS_REPORT)"
