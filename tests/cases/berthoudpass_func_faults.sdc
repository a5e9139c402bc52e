# Chip top, functional mode, with faults that the constraint check must refuse

# Clocks
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports out_clk]
foreach lane {0 1 2 3} {
  create_clock -name cam_pclk$lane -period 20.0 [get_ports cam_pclk$lane]
}
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Port delays, leaving out spi_mosi and out_valid
foreach lane {0 1 2 3} {
  set_input_delay -clock cam_pclk$lane 14.0 [get_ports cam_data$lane*]
}
set_input_delay -clock core_clk 2.0 [get_ports {rst_n spi_cs_n scan_in*}]
set_output_delay -clock out_clk 3.5 [get_ports {out_data* out_row_start out_cam*}]
set_output_delay -clock spi_sclk 35.0 [get_ports spi_miso]
set_output_delay -clock core_clk 2.0 [get_ports scan_out*]

# Crossings: lane 0 has no stated relation, and lane 1 has a bound and a false path on the same paths
foreach lane {1 2 3} {
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks cam_pclk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks cam_pclk$lane] -to [get_clocks core_clk]
}
set_false_path -from [get_clocks cam_pclk1] -to [get_clocks core_clk]
set_clock_groups -asynchronous -group [get_clocks spi_sclk] -group [get_clocks {core_clk out_clk}]
set_false_path -from [get_clocks core_clk] -to [get_clocks {cam_pclk*}]
