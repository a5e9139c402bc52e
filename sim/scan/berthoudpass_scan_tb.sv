// Scan shift testbench
`timescale 1ns / 1ps

module berthoudpass_scan_tb;

  logic core_clk;
  logic rst_n;
  logic [3:0] cam_pclk;
  logic [11:0] cam_data;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire out_clk;
  wire [23:0] out_data;
  wire out_valid;
  wire out_row_start;
  wire [1:0] out_cam;
  wire spi_miso;
  wire [3:0] scan_out;

  int cycles;
  logic [31:0] pattern [4];

  berthoudpass dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cam_pclk0     (cam_pclk[0]),
    .cam_data0     (cam_data),
    .cam_pclk1     (cam_pclk[1]),
    .cam_data1     (cam_data),
    .cam_pclk2     (cam_pclk[2]),
    .cam_data2     (cam_data),
    .cam_pclk3     (cam_pclk[3]),
    .cam_data3     (cam_data),
    .out_clk       (out_clk),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_row_start (out_row_start),
    .out_cam       (out_cam),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clock, 25 MHz
  initial begin
    core_clk = 1'b0;
    forever #20.0 core_clk = ~core_clk;
  end

  // Run the clocks that shift mode must ignore
  initial begin
    cam_pclk = 4'h0;
    forever #(10.0 + 0.7 * $urandom_range(3, 0)) cam_pclk = cam_pclk + 4'h5;
  end

  initial begin
    spi_sclk = 1'b0;
    forever #50.0 spi_sclk = ~spi_sclk;
  end

  // Step a 32-bit maximal-length LFSR
  function automatic logic [31:0] step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 3000;
    pattern[0] = 32'h1;
    pattern[1] = 32'hACE1_2467;
    pattern[2] = 32'h0F0F_3C3C;
    pattern[3] = 32'h9E37_79B9;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 4'h0;
    cam_data = 12'h000;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    $display("scan: shifting %0d cycles at 25 MHz with test_mode and scan_en high", cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #10.0;
      for (int chain = 0; chain < 4; chain++) begin
        pattern[chain] = step(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end

      // Toggle chip select and camera data, which shift mode must mask
      spi_cs_n = 1'($urandom_range(1, 0));
      spi_mosi = 1'($urandom_range(1, 0));
      cam_data = 12'($urandom);
      #28.0;
      $display("scan %0d %b %b", cycle, scan_in, scan_out);
      if (cycle % 1000 == 999) $display("scan: %0d cycles shifted", cycle + 1);
    end

    $display("scan: done");
    $finish;
  end

endmodule
