// Test clocks and resets

module bp_clk_rst (
  input  logic       core_clk,
  input  logic [3:0] cam_pclk,
  input  logic       spi_sclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       spi_cs_n,
  input  logic [3:0] lane_reset,
  output logic [3:0] cam_clk,
  output logic       spi_clk,
  output logic       core_rst_n,
  output logic [3:0] lane_pixel_rst_n,
  output logic [3:0] lane_core_rst_n,
  output logic       spi_frame_rst_n
);

  logic [3:0] lane_reset_active;
  logic [3:0] lane_rst_n;
  logic       frame_active;

  // select core_clk for every domain in test mode
  for (genvar lane = 0; lane < 4; lane++) begin : g_cam_clk
    bp_clock_mux u_mux (
      .clk_0   (cam_pclk[lane]),
      .clk_1   (core_clk),
      .select  (test_mode),
      .clk_out (cam_clk[lane])
    );
  end

  bp_clock_mux u_spi_mux (
    .clk_0   (spi_sclk),
    .clk_1   (core_clk),
    .select  (test_mode),
    .clk_out (spi_clk)
  );

  // synchronize the chip reset
  bp_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  // combine lane reset bits, masked in test mode
  assign lane_reset_active = lane_reset & {4{~test_mode}};
  assign lane_rst_n = {4{rst_n}} & ~lane_reset_active;

  // synchronize each lane reset into both FIFO sides
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    bp_reset_sync u_pixel (
      .clk         (cam_clk[lane]),
      .rst_async_n (lane_rst_n[lane]),
      .test_mode   (test_mode),
      .rst_sync_n  (lane_pixel_rst_n[lane])
    );

    bp_reset_sync u_core (
      .clk         (core_clk),
      .rst_async_n (lane_rst_n[lane]),
      .test_mode   (test_mode),
      .rst_sync_n  (lane_core_rst_n[lane])
    );
  end

  // Hold the SPI frame logic in reset while spi_cs_n is high or the core is
  // in reset, and release it on spi_cs_n falling or at the end of the core
  // reset, whichever comes later. spi_sclk stays low for the 40 ns setup of
  // spi_cs_n, which covers recovery from spi_cs_n without a synchronizer. The
  // core reset ends at the second core_clk edge after rst_n rises, before the
  // first spi_sclk edge of any frame that the core accepts (that edge comes
  // at least four core_clk cycles after rst_n rises).
  assign frame_active = core_rst_n & ~spi_cs_n;

  sg13g2_mux2_1 u_frame_bypass (
    .A0 (frame_active),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (spi_frame_rst_n)
  );

endmodule
