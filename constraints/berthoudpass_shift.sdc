# Chip top, scan shift mode

# Core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Mode
# test_mode routes core_clk to every register and rst_n straight to every
# asynchronous reset, scan_en selects the chains, and rst_n stays released.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and board loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Scan chains, against core_clk at the pins
set_input_delay -clock core_clk -max 2.0 [get_ports scan_in*]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_in*]
set_output_delay -clock core_clk -max 2.0 [get_ports scan_out*]
set_output_delay -clock core_clk -min 0.0 [get_ports scan_out*]

# Functional inputs, held steady by the tester while shifting
# They are given against a virtual clock of their own, since they never
# change near a core_clk edge during a shift.
create_clock -name idle_in -period 40.0
set idle_inputs [get_ports {cam_pclk* cam_data* spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock idle_in -max 20.0 $idle_inputs
set_input_delay -clock idle_in -min 0.0 $idle_inputs
# Bound each path from them to one shift period, the input delay included.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks idle_in] -to [get_clocks core_clk]
# The tester changes them only between shifts, so their hold is not timed.
set_false_path -hold -from [get_clocks idle_in]

# Functional outputs
set idle_outputs [get_ports {out_clk out_data* out_valid out_row_start out_cam* spi_miso}]
set_output_delay -clock core_clk -max 20.0 $idle_outputs
set_output_delay -clock core_clk -min 0.0 $idle_outputs
# The tester strobes only scan_out while shifting, and the other outputs carry
# shifted data of no meaning, so they are not timed in this mode.
set_false_path -to $idle_outputs
