# Before the clock tree

# Give each region its own core_clk tap
source $::env(FLOW_TOP)/clock_taps.tcl
add_clock_taps
