// Four-state reset check
`timescale 1ns / 1ps

module berthoudpass_fourstate_tb;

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

  int registers_checked;
  int registers_unknown;
  int output_samples;
  int output_unknown;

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

  // Core clock, 100 MHz
  initial begin
    core_clk = 1'b0;
    forever #5.0 core_clk = ~core_clk;
  end

  // Camera clocks, 50 MHz, each on its own phase
  for (genvar lane = 0; lane < 4; lane++) begin : g_camera
    initial begin
      cam_pclk[lane] = 1'b0;
      #(1.3 + 3.7 * lane);
      forever #10.0 cam_pclk[lane] = ~cam_pclk[lane];
    end
  end

  // Report one register, called from the generated list
  task automatic check_register(input string name, input bit has_reset, input bit unknown);
    registers_checked++;
    if (unknown) begin
      registers_unknown++;
      $display("fourstate: unknown register %s %s", has_reset ? "reset" : "noreset", name);
    end
  endtask

  `include "fourstate_registers.svh"

  // Check every output at both edges of core_clk
  task automatic check_port(input string name, input logic [23:0] value, input int width);
    logic [23:0] mask;
    mask = (24'd1 << width) - 24'd1;
    // Test with a reduction, because Icarus 13 gets $isunknown wrong on an automatic variable
    if ((^(value & mask)) === 1'bx) begin
      output_unknown++;
      $display("fourstate: unknown output %s = %b at %0t", name, value & mask, $realtime);
    end
  endtask

  task automatic check_outputs();
    output_samples++;
    check_port("out_clk", 24'(out_clk), 1);
    check_port("out_data", out_data, 24);
    check_port("out_valid", 24'(out_valid), 1);
    check_port("out_row_start", 24'(out_row_start), 1);
    check_port("out_cam", 24'(out_cam), 2);
    check_port("spi_miso", 24'(spi_miso), 1);
    check_port("scan_out", 24'(scan_out), 4);
  endtask

  initial begin
    registers_checked = 0;
    registers_unknown = 0;
    output_samples = 0;
    output_unknown = 0;
    $timeformat(-9, 1, " ns", 10);

    // Hold the chip idle with every register unknown and rst_n low
    rst_n = 1'b0;
    cam_data = 12'h000;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    $display("fourstate: rst_n low for 100 ns with every clock running");
    #100.0;

    // Release rst_n between core_clk edges and let the synchronizers settle
    @(negedge core_clk);
    rst_n = 1'b1;
    $display("fourstate: rst_n released at %0t", $realtime);
    repeat (8) @(posedge core_clk);

    // Check the outputs for 32 cycles
    repeat (32) begin
      @(posedge core_clk);
      #1.0;
      check_outputs();
      @(negedge core_clk);
      #1.0;
      check_outputs();
    end

    $display("fourstate: checking registers at %0t", $realtime);
    check_all_registers();
    $display("fourstate: %0d output samples, %0d unknown ports", output_samples, output_unknown);
    $display("fourstate: %0d registers checked, %0d unknown", registers_checked, registers_unknown);
    $display("fourstate: done");
    $finish;
  end

endmodule
