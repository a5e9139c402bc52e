# Core partition clock tree hook

# Read the constraints again now that the tree is built, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(BP_CORE_SDC)

# With the column trunk, hang the SRAM clock pins on the tree
if {$::env(BP_CORE_CLOCK_TREE) eq "trunk"} {
  clock_trunk::hang_sram_clocks
}

# Keep clock fanout within eight
source [file dirname [info script]]/../common/clock_fanout.tcl
split_clock_fanout

# With the column trunk, pad the early taps and leaves against placement estimates of the clock wires on Metal4
if {$::env(BP_CORE_CLOCK_TREE) eq "trunk"} {
  detailed_placement
  source [file dirname [info script]]/../common/corner_spef.tcl
  scale_corner_wire_rc
  clock_trunk::clock_wire_rc
  estimate_parasitics -placement
  clock_trunk::report "tree before padding"
  clock_trunk::pad_taps
  clock_trunk::pad_leaves
  clock_trunk::report "tree after padding"
}

# Split the nets that leave a channel at its mouth, then legalize the new buffers
source [file dirname [info script]]/mouths.tcl
source [file dirname [info script]]/snap.tcl
snap_cells_off_srams
split_channel_nets
detailed_placement
global_connect

# Scale wire capacitance per corner, as sign-off's extraction does
source [file dirname [info script]]/../common/corner_spef.tcl
scale_corner_wire_rc
if {$::env(BP_CORE_CLOCK_TREE) eq "trunk"} {
  clock_trunk::clock_wire_rc
}
estimate_parasitics -placement

# Repair setup and hold against the new budgets
repair_timing_helper

# Move the hold buffers that landed over an SRAM, split what repair added, then legalize
snap_cells_off_srams
split_channel_nets
detailed_placement
check_placement -verbose
if {$::env(BP_CORE_CLOCK_TREE) eq "trunk"} {
  estimate_parasitics -placement
  clock_trunk::report "tree after repair"
}

# Connect the supplies of the new clock and repair buffers
global_connect
