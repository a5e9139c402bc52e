# Chip top, functional mode

# Core clock
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Forwarded output clock
# The output stage inverts core_clk, so out_clk rises mid-cycle and the data
# launched on the core_clk rising edge is centered on it at the pins.
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 1 -invert \
  [get_ports out_clk]
set_clock_uncertainty -setup 0.3 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# Camera pixel clocks
foreach lane {0 1 2 3} {
  create_clock -name cam_pclk$lane -period 20.0 [get_ports cam_pclk$lane]
  set_clock_uncertainty -setup 0.5 [get_clocks cam_pclk$lane]
  set_clock_uncertainty -hold 0.05 [get_clocks cam_pclk$lane]
}

# SPI clock
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 2.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold test_mode low so that the test clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
if { [info exists ::env(SCAN_CONTROLS_FREE)] && $::env(SCAN_CONTROLS_FREE) } {
  # The flow leaves scan_en free so that shift paths get hold repair. scan_en
  # changes only between shift and capture, so its setup is not timed here.
  set_false_path -setup -from [get_ports scan_en]
} else {
  # Hold scan_en low, as every functional use of the chip does.
  set_case_analysis 0 [get_ports scan_en]
}

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and board loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Every port sits at a pad and is timed against its clock at the pin, so no
# delay refers to the registers' mean clock arrival.

# Camera lanes, against the pixel clock at the pins
foreach lane {0 1 2 3} {
  set_input_delay -clock cam_pclk$lane -max 14.0 [get_ports cam_data$lane*]
  set_input_delay -clock cam_pclk$lane -min 4.0 [get_ports cam_data$lane*]
}

# Output interface, against out_clk at its own pin
set output_ports [get_ports {out_data* out_valid out_row_start out_cam*}]
set_output_delay -clock out_clk -max 3.5 $output_ports
set_output_delay -clock out_clk -min -2.5 $output_ports

# SPI
# spi_mosi is valid 40 ns before each rising edge of spi_sclk, so it arrives at
# most 60 ns after the edge before.
set_input_delay -clock spi_sclk -max 60.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -min 0.0 [get_ports spi_mosi]
set_output_delay -clock spi_sclk -max 35.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay -clock core_clk -max 2.0 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs
set_output_delay -clock core_clk -max 2.0 [get_ports scan_out*]
set_output_delay -clock core_clk -min 0.0 [get_ports scan_out*]
# A chain that starts in a pixel or SPI domain takes scan_in through the
# core_clk bounds of the crossings below.
# Outside scan test scan_out carries no defined value, so it is timed in the
# shift mode alone.
set_false_path -to [get_ports scan_out*]

# Asynchronous inputs
# rst_n is asserted asynchronously and released through a synchronizer in each
# domain, and spi_cs_n resets the SPI frame logic. Both are given against a
# virtual clock of their own, so that every port has a delay and no clock of
# the chip launches them.
create_clock -name async_in -period 10.0
set_input_delay -clock async_in 0.0 [get_ports {rst_n spi_cs_n}]
# rst_n reaches only the synchronizers of the core and pixel domains, so bound
# its wire delay to one core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks async_in] -to [get_clocks {core_clk cam_pclk*}]
# spi_cs_n reaches only the SPI frame logic and falls at least 40 ns before
# the first spi_sclk edge, so bound it well inside that.
set_max_delay 30.0 -ignore_clock_latency -from [get_clocks async_in] -to [get_clocks spi_sclk]
# Neither input has a launching edge, so their hold is not timed.
set_false_path -hold -from [get_clocks async_in]

# Camera lane crossings
foreach lane {0 1 2 3} {
  # The lane FIFO passes Gray pointers through two-flop synchronizers and holds
  # its data until they settle, so bound each way to one core period, no hold.
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks cam_pclk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks cam_pclk$lane] -to [get_clocks core_clk]
  # Read pointer and lane reset return through synchronizers in the pixel domain.
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam_pclk$lane]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam_pclk$lane]
}

# SPI crossings
# A toggle flag synchronized in the core domain hands over a frame held stable in
# its own register, so bound the transfer to one core period, no hold.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# Read data is loaded in the core domain and sampled by spi_sclk several
# edges later, so bound it to one core period, no hold.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# Scan chain crossings
# Each chain passes from the SPI flip-flops (chain 0) or the scan input into
# core_clk flip-flops, from them into lane k's pixel flip-flops, and from those
# into bp_core, each time through a lock-up latch, so every crossing that a
# chain makes is one that the bounds above already cover.
