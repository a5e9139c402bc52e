# After the clock tree

# Check the out_clk inverter's leaf
source $::env(FLOW_TOP)/clock_leaf.tcl
place_out_clk_on_leaf

# Read the constraints again with the tree built, so that timing repair sees
# every clock propagated, the forwarded out_clk through its own pad
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Estimate clock wires as Metal4. With the platform's clock RC the taps were
# balanced 1.2 ns apart once extracted, since the trunk to the south tap is
# mostly wire and the added delay cells are not. Metal4 came within 0.4 ns of
# the extracted arrival in every region.
# Scale the other wires' capacitance per corner first, as sign-off's extraction does (12% up at slow, down at fast)
source $::env(FLOW_TOP)/../common/corner_spef.tcl
scale_corner_wire_rc
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Keep clock fanout within eight, then delay the early core_clk taps to the latest region
source $::env(FLOW_TOP)/clock_taps.tcl
split_clock_fanout
balance_clock_taps
if { $::env(BP_CORE_CLOCK_TREE) eq "trunk" } {
  balance_register_branches
  detailed_placement
  estimate_parasitics -placement
}

# Buffer the test_mode net, which repair leaves alone under case analysis.
# Its slew reached 2.7 ns at the clock muxes beside the camera pads.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Repair setup and hold at both corners, output paths aside
source $::env(FLOW_TOP)/forwarded_clock.tcl
skip_output_paths
repair_timing_helper
time_output_paths
detailed_placement
check_placement -verbose

# Connect the supply pins of clock and repair buffers
global_connect
