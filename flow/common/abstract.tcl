# Partition abstract, one corner a session

# Leave drivers out and the scan controls free, so that every port gets its arcs and no arc carries a driver
set ::timing_model_view 1
set ::env(SCAN_CONTROLS_FREE) 1
# A routed partition has its clock tree: propagate it, so that the view gives the tree's insertion and the port
# budgets count from the registers' mean clock arrival
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
source [file dirname [info script]]/../bp_core/setup.tcl
read_sdc $::env(BP_CORE_SDC)

# Take the routed partition's extracted wires at this corner's scale where they exist, else estimate them from placement
if {$routed} {
  source [file dirname [info script]]/corner_spef.tcl
  read_corner_spefs $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Write the LEF once, from the slow session
set design [current_design]
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
  puts "Wrote $::env(OUT)/$design.lef"
}

write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $::env(OUT)/${design}_$::env(CORNER).lib
puts "Wrote $::env(OUT)/${design}_$::env(CORNER).lib"
