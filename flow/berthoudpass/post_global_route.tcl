# After global routing

# Time the output paths again
source $::env(FLOW_TOP)/forwarded_clock.tcl
time_output_paths

# Connect the supply pins of repair buffers and diodes
global_connect
