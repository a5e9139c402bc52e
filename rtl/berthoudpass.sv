// Chip top with pad ring

module berthoudpass #(
  parameter int LANE_FIFO_DEPTH = 4
) (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        cam_pclk0,
  input  wire [11:0] cam_data0,
  input  wire        cam_pclk1,
  input  wire [11:0] cam_data1,
  input  wire        cam_pclk2,
  input  wire [11:0] cam_data2,
  input  wire        cam_pclk3,
  input  wire [11:0] cam_data3,
  output wire        out_clk,
  output wire [23:0] out_data,
  output wire        out_valid,
  output wire        out_row_start,
  output wire [1:0]  out_cam,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // Pad-side nets. The pad pins are inout, so each port reaches its pad
  // through a net of its own, which every simulator and Yosys accept.
  // Lint reports the bit-selected bus nets as unread, wrongly.
  /* verilator lint_off UNUSEDSIGNAL */
  wire core_clk_pad;
  wire rst_n_pad;
  wire cam_pclk0_pad;
  wire [11:0] cam_data0_pad;
  wire cam_pclk1_pad;
  wire [11:0] cam_data1_pad;
  wire cam_pclk2_pad;
  wire [11:0] cam_data2_pad;
  wire cam_pclk3_pad;
  wire [11:0] cam_data3_pad;
  wire out_clk_pad;
  wire [23:0] out_data_pad;
  wire out_valid_pad;
  wire out_row_start_pad;
  wire [1:0]  out_cam_pad;
  wire spi_sclk_pad;
  wire spi_cs_n_pad;
  wire spi_mosi_pad;
  wire spi_miso_pad;
  wire test_mode_pad;
  wire scan_en_pad;
  wire [3:0]  scan_in_pad;
  wire [3:0]  scan_out_pad;
  /* verilator lint_on UNUSEDSIGNAL */

  assign core_clk_pad = core_clk;
  assign rst_n_pad = rst_n;
  assign cam_pclk0_pad = cam_pclk0;
  assign cam_data0_pad = cam_data0;
  assign cam_pclk1_pad = cam_pclk1;
  assign cam_data1_pad = cam_data1;
  assign cam_pclk2_pad = cam_pclk2;
  assign cam_data2_pad = cam_data2;
  assign cam_pclk3_pad = cam_pclk3;
  assign cam_data3_pad = cam_data3;
  assign out_clk = out_clk_pad;
  assign out_data = out_data_pad;
  assign out_valid = out_valid_pad;
  assign out_row_start = out_row_start_pad;
  assign out_cam = out_cam_pad;
  assign spi_sclk_pad = spi_sclk;
  assign spi_cs_n_pad = spi_cs_n;
  assign spi_mosi_pad = spi_mosi;
  assign spi_miso = spi_miso_pad;
  assign test_mode_pad = test_mode;
  assign scan_en_pad = scan_en;
  assign scan_in_pad = scan_in;
  assign scan_out = scan_out_pad;

  // chip-side nets
  logic core_clk_in;
  logic rst_n_in;
  logic cam_pclk0_in;
  logic [11:0] cam_data0_in;
  logic cam_pclk1_in;
  logic [11:0] cam_data1_in;
  logic cam_pclk2_in;
  logic [11:0] cam_data2_in;
  logic cam_pclk3_in;
  logic [11:0] cam_data3_in;
  logic out_clk_out;
  logic [23:0] out_data_out;
  logic out_valid_out;
  logic out_row_start_out;
  logic [1:0]  out_cam_out;
  logic spi_sclk_in;
  logic spi_cs_n_in;
  logic spi_mosi_in;
  logic spi_miso_out;
  logic test_mode_in;
  logic scan_en_in;
  logic [3:0]  scan_in_in;
  logic [3:0]  scan_out_out;

  // input pads
  (* keep *) sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk_pad), .p2c(core_clk_in));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n_pad), .p2c(rst_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_cam_pclk0 (.pad(cam_pclk0_pad), .p2c(cam_pclk0_in));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data0_0 (.pad(cam_data0_pad[0]), .p2c(cam_data0_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data0_1 (.pad(cam_data0_pad[1]), .p2c(cam_data0_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data0_2 (.pad(cam_data0_pad[2]), .p2c(cam_data0_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data0_3 (.pad(cam_data0_pad[3]), .p2c(cam_data0_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data0_4 (.pad(cam_data0_pad[4]), .p2c(cam_data0_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data0_5 (.pad(cam_data0_pad[5]), .p2c(cam_data0_in[5]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data0_6 (.pad(cam_data0_pad[6]), .p2c(cam_data0_in[6]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data0_7 (.pad(cam_data0_pad[7]), .p2c(cam_data0_in[7]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data0_8 (.pad(cam_data0_pad[8]), .p2c(cam_data0_in[8]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data0_9 (.pad(cam_data0_pad[9]), .p2c(cam_data0_in[9]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data0_10 (.pad(cam_data0_pad[10]), .p2c(cam_data0_in[10]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data0_11 (.pad(cam_data0_pad[11]), .p2c(cam_data0_in[11]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_pclk1 (.pad(cam_pclk1_pad), .p2c(cam_pclk1_in));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data1_0 (.pad(cam_data1_pad[0]), .p2c(cam_data1_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data1_1 (.pad(cam_data1_pad[1]), .p2c(cam_data1_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data1_2 (.pad(cam_data1_pad[2]), .p2c(cam_data1_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data1_3 (.pad(cam_data1_pad[3]), .p2c(cam_data1_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data1_4 (.pad(cam_data1_pad[4]), .p2c(cam_data1_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data1_5 (.pad(cam_data1_pad[5]), .p2c(cam_data1_in[5]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data1_6 (.pad(cam_data1_pad[6]), .p2c(cam_data1_in[6]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data1_7 (.pad(cam_data1_pad[7]), .p2c(cam_data1_in[7]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data1_8 (.pad(cam_data1_pad[8]), .p2c(cam_data1_in[8]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data1_9 (.pad(cam_data1_pad[9]), .p2c(cam_data1_in[9]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data1_10 (.pad(cam_data1_pad[10]), .p2c(cam_data1_in[10]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data1_11 (.pad(cam_data1_pad[11]), .p2c(cam_data1_in[11]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_pclk2 (.pad(cam_pclk2_pad), .p2c(cam_pclk2_in));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data2_0 (.pad(cam_data2_pad[0]), .p2c(cam_data2_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data2_1 (.pad(cam_data2_pad[1]), .p2c(cam_data2_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data2_2 (.pad(cam_data2_pad[2]), .p2c(cam_data2_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data2_3 (.pad(cam_data2_pad[3]), .p2c(cam_data2_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data2_4 (.pad(cam_data2_pad[4]), .p2c(cam_data2_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data2_5 (.pad(cam_data2_pad[5]), .p2c(cam_data2_in[5]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data2_6 (.pad(cam_data2_pad[6]), .p2c(cam_data2_in[6]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data2_7 (.pad(cam_data2_pad[7]), .p2c(cam_data2_in[7]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data2_8 (.pad(cam_data2_pad[8]), .p2c(cam_data2_in[8]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data2_9 (.pad(cam_data2_pad[9]), .p2c(cam_data2_in[9]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data2_10 (.pad(cam_data2_pad[10]), .p2c(cam_data2_in[10]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data2_11 (.pad(cam_data2_pad[11]), .p2c(cam_data2_in[11]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_pclk3 (.pad(cam_pclk3_pad), .p2c(cam_pclk3_in));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data3_0 (.pad(cam_data3_pad[0]), .p2c(cam_data3_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data3_1 (.pad(cam_data3_pad[1]), .p2c(cam_data3_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data3_2 (.pad(cam_data3_pad[2]), .p2c(cam_data3_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data3_3 (.pad(cam_data3_pad[3]), .p2c(cam_data3_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data3_4 (.pad(cam_data3_pad[4]), .p2c(cam_data3_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data3_5 (.pad(cam_data3_pad[5]), .p2c(cam_data3_in[5]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data3_6 (.pad(cam_data3_pad[6]), .p2c(cam_data3_in[6]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data3_7 (.pad(cam_data3_pad[7]), .p2c(cam_data3_in[7]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data3_8 (.pad(cam_data3_pad[8]), .p2c(cam_data3_in[8]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data3_9 (.pad(cam_data3_pad[9]), .p2c(cam_data3_in[9]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data3_10 (.pad(cam_data3_pad[10]), .p2c(cam_data3_in[10]));
  (* keep *) sg13g2_IOPadIn u_pad_cam_data3_11 (.pad(cam_data3_pad[11]), .p2c(cam_data3_in[11]));
  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk_pad), .p2c(spi_sclk_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n_pad), .p2c(spi_cs_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi_pad), .p2c(spi_mosi_in));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode_pad), .p2c(test_mode_in));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en_pad), .p2c(scan_en_in));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in_pad[0]), .p2c(scan_in_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in_pad[1]), .p2c(scan_in_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in_pad[2]), .p2c(scan_in_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in_pad[3]), .p2c(scan_in_in[3]));

  // output pads
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_clk (.pad(out_clk_pad), .c2p(out_clk_out));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad(out_data_pad[0]), .c2p(out_data_out[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad(out_data_pad[1]), .c2p(out_data_out[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad(out_data_pad[2]), .c2p(out_data_out[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad(out_data_pad[3]), .c2p(out_data_out[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad(out_data_pad[4]), .c2p(out_data_out[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad(out_data_pad[5]), .c2p(out_data_out[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad(out_data_pad[6]), .c2p(out_data_out[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad(out_data_pad[7]), .c2p(out_data_out[7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_8 (.pad(out_data_pad[8]), .c2p(out_data_out[8]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_9 (.pad(out_data_pad[9]), .c2p(out_data_out[9]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_10 (.pad(out_data_pad[10]), .c2p(out_data_out[10]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_11 (.pad(out_data_pad[11]), .c2p(out_data_out[11]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_12 (.pad(out_data_pad[12]), .c2p(out_data_out[12]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_13 (.pad(out_data_pad[13]), .c2p(out_data_out[13]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_14 (.pad(out_data_pad[14]), .c2p(out_data_out[14]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_15 (.pad(out_data_pad[15]), .c2p(out_data_out[15]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_16 (.pad(out_data_pad[16]), .c2p(out_data_out[16]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_17 (.pad(out_data_pad[17]), .c2p(out_data_out[17]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_18 (.pad(out_data_pad[18]), .c2p(out_data_out[18]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_19 (.pad(out_data_pad[19]), .c2p(out_data_out[19]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_20 (.pad(out_data_pad[20]), .c2p(out_data_out[20]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_21 (.pad(out_data_pad[21]), .c2p(out_data_out[21]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_22 (.pad(out_data_pad[22]), .c2p(out_data_out[22]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_23 (.pad(out_data_pad[23]), .c2p(out_data_out[23]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_valid (.pad(out_valid_pad), .c2p(out_valid_out));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_row_start (.pad(out_row_start_pad), .c2p(out_row_start_out));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_cam_0 (.pad(out_cam_pad[0]), .c2p(out_cam_out[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_cam_1 (.pad(out_cam_pad[1]), .c2p(out_cam_out[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso_pad), .c2p(spi_miso_out));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out_pad[0]), .c2p(scan_out_out[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out_pad[1]), .c2p(scan_out_out[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out_pad[2]), .c2p(scan_out_out[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out_pad[3]), .c2p(scan_out_out[3]));

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  // clocks and resets
  logic [3:0] cam_clk;
  logic       spi_clk;
  logic       core_rst_n;
  logic [3:0] lane_pixel_rst_n;
  logic [3:0] lane_core_rst_n;
  logic       spi_frame_rst_n;
  logic [3:0] cfg_lane_reset;

  bp_clk_rst u_clk_rst (
    .core_clk         (core_clk_in),
    .cam_pclk         ({cam_pclk3_in, cam_pclk2_in, cam_pclk1_in, cam_pclk0_in}),
    .spi_sclk         (spi_sclk_in),
    .rst_n            (rst_n_in),
    .test_mode        (test_mode_in),
    .spi_cs_n         (spi_cs_n_in),
    .lane_reset       (cfg_lane_reset),
    .cam_clk          (cam_clk),
    .spi_clk          (spi_clk),
    .core_rst_n       (core_rst_n),
    .lane_pixel_rst_n (lane_pixel_rst_n),
    .lane_core_rst_n  (lane_core_rst_n),
    .spi_frame_rst_n  (spi_frame_rst_n)
  );

  // camera lanes
  logic [3:0]       lane_valid;
  logic [3:0]       lane_head;
  logic [3:0][63:0] lane_data;
  logic [3:0]       lane_last;
  logic [3:0]       lane_ok;
  logic [11:0]      cfg_frame_rows;

  bp_lane #(
    .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
  ) u_lane0 (
    .cam_clk     (cam_clk[0]),
    .pixel_rst_n (lane_pixel_rst_n[0]),
    .cam_data    (cam_data0_in),
    .frame_limit (cfg_frame_rows),
    .scan_en     (scan_en_in),
    .core_clk    (core_clk_in),
    .core_rst_n  (lane_core_rst_n[0]),
    .lane_valid  (lane_valid[0]),
    .lane_head   (lane_head[0]),
    .lane_data   (lane_data[0]),
    .lane_last   (lane_last[0]),
    .lane_ok     (lane_ok[0])
  );

  bp_lane #(
    .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
  ) u_lane1 (
    .cam_clk     (cam_clk[1]),
    .pixel_rst_n (lane_pixel_rst_n[1]),
    .cam_data    (cam_data1_in),
    .frame_limit (cfg_frame_rows),
    .scan_en     (scan_en_in),
    .core_clk    (core_clk_in),
    .core_rst_n  (lane_core_rst_n[1]),
    .lane_valid  (lane_valid[1]),
    .lane_head   (lane_head[1]),
    .lane_data   (lane_data[1]),
    .lane_last   (lane_last[1]),
    .lane_ok     (lane_ok[1])
  );

  bp_lane #(
    .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
  ) u_lane2 (
    .cam_clk     (cam_clk[2]),
    .pixel_rst_n (lane_pixel_rst_n[2]),
    .cam_data    (cam_data2_in),
    .frame_limit (cfg_frame_rows),
    .scan_en     (scan_en_in),
    .core_clk    (core_clk_in),
    .core_rst_n  (lane_core_rst_n[2]),
    .lane_valid  (lane_valid[2]),
    .lane_head   (lane_head[2]),
    .lane_data   (lane_data[2]),
    .lane_last   (lane_last[2]),
    .lane_ok     (lane_ok[2])
  );

  bp_lane #(
    .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
  ) u_lane3 (
    .cam_clk     (cam_clk[3]),
    .pixel_rst_n (lane_pixel_rst_n[3]),
    .cam_data    (cam_data3_in),
    .frame_limit (cfg_frame_rows),
    .scan_en     (scan_en_in),
    .core_clk    (core_clk_in),
    .core_rst_n  (lane_core_rst_n[3]),
    .lane_valid  (lane_valid[3]),
    .lane_head   (lane_head[3]),
    .lane_data   (lane_data[3]),
    .lane_last   (lane_last[3]),
    .lane_ok     (lane_ok[3])
  );

  // SPI slave and registers
  logic [5:0] sts_free_slots;
  logic [7:0] sts_latency_max;
  logic       sts_tuple;
  logic [3:0] sts_drop;
  logic [3:0] sts_orphan;
  logic       sts_parity_error;
  logic [3:0] sts_overflow;
  logic       cfg_latency_clear;

  bp_spi_regs u_spi (
    .spi_clk           (spi_clk),
    .spi_frame_rst_n   (spi_frame_rst_n),
    .spi_mosi          (spi_mosi_in),
    .spi_miso          (spi_miso_out),
    .core_clk          (core_clk_in),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en_in),
    .lane_valid        (lane_valid),
    .lane_last         (lane_last),
    .lane_ok           (lane_ok),
    .sts_free_slots    (sts_free_slots),
    .sts_latency_max   (sts_latency_max),
    .sts_tuple         (sts_tuple),
    .sts_drop          (sts_drop),
    .sts_orphan        (sts_orphan),
    .sts_parity_error  (sts_parity_error),
    .sts_overflow      (sts_overflow),
    .cfg_lane_reset    (cfg_lane_reset),
    .cfg_frame_rows    (cfg_frame_rows),
    .cfg_latency_clear (cfg_latency_clear)
  );

  // core partition
  logic        pair_valid;
  logic        pair_row_start;
  logic [23:0] pair_data;
  logic [1:0]  pair_cam;

  bp_core u_core (
    .core_clk          (core_clk_in),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode_in),
    .scan_en           (scan_en_in),
    .scan_in           (scan_in_in),
    .scan_out          (scan_out_out),
    .lane0_valid       (lane_valid[0]),
    .lane0_head        (lane_head[0]),
    .lane0_data        (lane_data[0]),
    .lane0_last        (lane_last[0]),
    .lane0_ok          (lane_ok[0]),
    .lane1_valid       (lane_valid[1]),
    .lane1_head        (lane_head[1]),
    .lane1_data        (lane_data[1]),
    .lane1_last        (lane_last[1]),
    .lane1_ok          (lane_ok[1]),
    .lane2_valid       (lane_valid[2]),
    .lane2_head        (lane_head[2]),
    .lane2_data        (lane_data[2]),
    .lane2_last        (lane_last[2]),
    .lane2_ok          (lane_ok[2]),
    .lane3_valid       (lane_valid[3]),
    .lane3_head        (lane_head[3]),
    .lane3_data        (lane_data[3]),
    .lane3_last        (lane_last[3]),
    .lane3_ok          (lane_ok[3]),
    .cfg_lane_reset    (cfg_lane_reset),
    .cfg_frame_rows    (cfg_frame_rows),
    .cfg_latency_clear (cfg_latency_clear),
    .pair_valid        (pair_valid),
    .pair_row_start    (pair_row_start),
    .pair_data         (pair_data),
    .pair_cam          (pair_cam),
    .sts_free_slots    (sts_free_slots),
    .sts_latency_max   (sts_latency_max),
    .sts_tuple         (sts_tuple),
    .sts_drop          (sts_drop),
    .sts_orphan        (sts_orphan),
    .sts_parity_error  (sts_parity_error),
    .sts_overflow      (sts_overflow)
  );

  // output stage
  bp_out_stage u_out (
    .core_clk       (core_clk_in),
    .rst_n          (core_rst_n),
    .pair_valid     (pair_valid),
    .pair_row_start (pair_row_start),
    .pair_data      (pair_data),
    .pair_cam       (pair_cam),
    .out_clk        (out_clk_out),
    .out_valid      (out_valid_out),
    .out_row_start  (out_row_start_out),
    .out_data       (out_data_out),
    .out_cam        (out_cam_out)
  );

endmodule
