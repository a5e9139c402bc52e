# Before global routing

# Add diodes at bp_core's pins, connect their supplies and legalize
source $::env(FLOW_TOP)/core_diodes.tcl
place_core_diodes
global_connect
detailed_placement
check_placement -verbose

# Leave the output paths out of the repair at global route
source $::env(FLOW_TOP)/forwarded_clock.tcl
skip_output_paths
