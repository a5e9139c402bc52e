// BerthoudPass-HLA chip testbench
`timescale 1ns / 1ps

module berthoudpass_tb;
  import bp_tb_pkg::*;

  // Register addresses
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_CONTROL = 7'h01;
  localparam bit [6:0] REG_FRAME_ROWS = 7'h02;
  localparam bit [6:0] REG_LATENCY_MAX = 7'h03;
  localparam bit [6:0] REG_ERROR = 7'h04;
  localparam bit [6:0] REG_FREE_SLOTS = 7'h05;
  localparam bit [6:0] REG_TUPLES = 7'h06;
  localparam bit [6:0] REG_GOOD = 7'h10;
  localparam bit [6:0] REG_BAD = 7'h14;
  localparam bit [6:0] REG_DROP = 7'h18;
  localparam bit [6:0] REG_ORPHAN = 7'h1C;

  // Lane pipeline allowance between the pins and the core's latency count, in core cycles
  localparam int LANE_ALLOWANCE = 60;

  logic core_clk;
  logic rst_n;
  logic cam_pclk0;
  logic cam_pclk1;
  logic cam_pclk2;
  logic cam_pclk3;
  logic [11:0] cam_data0;
  logic [11:0] cam_data1;
  logic [11:0] cam_data2;
  logic [11:0] cam_data3;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  wire out_clk;
  wire [23:0] out_data;
  wire out_valid;
  wire out_row_start;
  wire [1:0] out_cam;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  string test_name;
  int seed;
  realtime watchdog_ns = 3.0e6;
  row_kind_t faults[string];
  bit [3:0] lane_reset_bits;

  // Core clock, 100 MHz
  initial begin
    core_clk = 0;
    forever #(CORE_NS / 2) core_clk = ~core_clk;
  end

  // Check that out_clk is core_clk inverted
  always @(core_clk) begin
    #1;
    if (out_clk !== !core_clk) model.fail("out_clk is not core_clk inverted");
  end

  // Cameras on their own clocks and phases
  bp_camera #(.LANE(0), .PHASE_NS(1.0)) u_camera0 (.core_clk(core_clk), .pclk(cam_pclk0), .data(cam_data0));
  bp_camera #(.LANE(1), .PHASE_NS(2.3)) u_camera1 (.core_clk(core_clk), .pclk(cam_pclk1), .data(cam_data1));
  bp_camera #(.LANE(2), .PHASE_NS(3.9)) u_camera2 (.core_clk(core_clk), .pclk(cam_pclk2), .data(cam_data2));
  bp_camera #(.LANE(3), .PHASE_NS(14.6)) u_camera3 (.core_clk(core_clk), .pclk(cam_pclk3), .data(cam_data3));

  bp_spi_master u_spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  berthoudpass dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .cam_pclk0(cam_pclk0),
    .cam_pclk1(cam_pclk1),
    .cam_pclk2(cam_pclk2),
    .cam_pclk3(cam_pclk3),
    .cam_data0(cam_data0),
    .cam_data1(cam_data1),
    .cam_data2(cam_data2),
    .cam_data3(cam_data3),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_row_start(out_row_start),
    .out_cam(out_cam),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bp_output_monitor u_monitor (
    .out_clk(out_clk),
    .rst_n(rst_n),
    .out_valid(out_valid),
    .out_row_start(out_row_start),
    .out_cam(out_cam),
    .out_data(out_data)
  );

  // Progress and verdict
  function automatic void note(string text);
    $display("%t bench: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endtask

  initial begin
    #1;
    while ($realtime < watchdog_ns) #(10000.0);
    model.fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_ns / 1000.0));
    finish_run();
  end

  // Reset
  task automatic assert_reset();
    @(posedge core_clk);
    #2.5;
    rst_n = 0;
    lane_reset_bits = 0;
    model.reset_asserted();
  endtask

  task automatic release_reset();
    @(posedge core_clk);
    #2.5;
    rst_n = 1;
    model.reset_released($realtime);
  endtask

  task automatic pulse_reset(realtime low_ns);
    assert_reset();
    #(low_ns);
    release_reset();
  endtask

  // Register access
  task automatic spi_write(bit [6:0] address, bit [15:0] value, bit early_release = 0);
    bit [15:0] ignored;
    #1.7;
    u_spi.transfer(1, address, value, ignored, 32, early_release);
    if (!rst_n) return;
    case (address)
      REG_CONTROL: begin
        for (int cam = 0; cam < 4; cam++) begin
          if (value[cam] && !lane_reset_bits[cam]) model.lane_reset_set(cam);
          if (!value[cam] && lane_reset_bits[cam]) model.lane_reset_cleared(cam, u_spi.last_edge);
        end
        lane_reset_bits = value[3:0];
      end
      REG_FRAME_ROWS: model.frame_rows = int'(value[11:0]);
      REG_LATENCY_MAX: u_monitor.clear_latency();
      REG_TUPLES: model.tuples_seen = 0;
      default: begin
        if (address >= REG_GOOD && address < REG_GOOD + 4) begin
          model.good[address - REG_GOOD] = 0;
          model.good_slack[address - REG_GOOD] = 0;
        end
        if (address >= REG_BAD && address < REG_BAD + 4) begin
          model.bad[address - REG_BAD] = 0;
          model.bad_slack[address - REG_BAD] = 0;
        end
        if (address >= REG_DROP && address < REG_DROP + 4) model.drop[address - REG_DROP] = 0;
        if (address >= REG_ORPHAN && address < REG_ORPHAN + 4) begin
          model.orphan[address - REG_ORPHAN] = 0;
          model.orphan_slack[address - REG_ORPHAN] = 0;
        end
      end
    endcase
  endtask

  task automatic spi_read(bit [6:0] address, output bit [15:0] value);
    #1.7;
    u_spi.transfer(0, address, 16'h0000, value);
  endtask

  task automatic expect_register(bit [6:0] address, bit [15:0] wanted, string name);
    bit [15:0] value;
    spi_read(address, value);
    if (value !== wanted) model.fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, wanted));
  endtask

  task automatic expect_range(bit [6:0] address, int low, int high, string name);
    bit [15:0] value;
    spi_read(address, value);
    if (int'(value) < low || int'(value) > high)
      model.fail($sformatf("%s (%h) reads %0d, expected %0d to %0d", name, address, value, low, high));
  endtask

  // Rows
  function automatic string fault_key(int cam, bit long_exp, int row);
    return $sformatf("%0d%s%0d", cam, exposure_name(long_exp), row);
  endfunction

  function automatic void inject(int cam, bit long_exp, int row, row_kind_t kind);
    faults[fault_key(cam, long_exp, row)] = kind;
    note($sformatf("camera %0d row %s%0d will be sent as %s", cam, exposure_name(long_exp), row, kind.name()));
  endfunction

  function automatic row_t make_row(int cam, bit long_exp, int row, row_kind_t kind, int blank);
    row_t made;
    made.id = next_row_id++;
    made.cam = cam;
    made.long_exp = long_exp;
    made.row = row;
    made.kind = kind;
    made.blank = blank;
    made.seed = seed_of(made.id);
    if (kind == ROW_CUT || kind == ROW_NO_END_RESTART) made.blank = 0;
    if (kind == ROW_NO_END && made.blank < 40) made.blank = 40;
    return made;
  endfunction

  task automatic queue_row(int cam, bit long_exp, int row, int blank = 16);
    row_kind_t kind;
    string key;
    key = fault_key(cam, long_exp, row);
    kind = ROW_GOOD;
    if (faults.exists(key)) begin
      kind = faults[key];
      faults.delete(key);
    end
    camera_queue[cam].push_back(make_row(cam, long_exp, row, kind, blank));
  endtask

  // The trailing exposure's row r follows the lead exposure's rows r+1 to r+offset
  task automatic queue_stream(int cam, int first, int count, int offset, bit long_first, int frame = 2048, int blank = 16);
    for (int step = 0; step < count + offset; step++) begin
      if (step < count) queue_row(cam, long_first, (first + step) % frame, blank);
      if (step >= offset) queue_row(cam, !long_first, (first + step - offset) % frame, blank);
    end
  endtask

  // Start the next row of a camera on the fourth edge of its clock after a time
  task automatic arm_camera(int cam, realtime after);
    camera_arm_time[cam] = after;
    camera_armed[cam] = 1;
  endtask

  task automatic wait_row_middle(int cam, int from_word = 300);
    realtime give_up;
    give_up = $realtime + 200000.0;
    while (!(camera_busy[cam] && camera_word[cam] >= from_word && camera_word[cam] < 900) && $realtime < give_up) @(posedge core_clk);
    if ($realtime >= give_up) model.fail($sformatf("camera %0d sent no row to act in", cam));
  endtask

  task automatic wait_camera_idle(int cam);
    while (camera_busy[cam] || camera_queue[cam].size() != 0) @(posedge core_clk);
  endtask

  // Wait until every queued row is sent and every predicted tuple has left
  task automatic wait_quiet(realtime limit_ns = 2.0e6);
    realtime give_up;
    give_up = $realtime + limit_ns;
    for (int cam = 0; cam < 4; cam++) wait_camera_idle(cam);
    while ((model.queued_count() != 0 || (u_monitor.in_tuple && u_monitor.index < PIXELS)) && $realtime < give_up) @(posedge core_clk);
    #2000;
    if (model.queued_count() != 0) begin
      for (int cam = 0; cam < 4; cam++)
        foreach (model.expected[cam][entry])
          model.fail($sformatf("camera %0d tuple L%0d/S%0d never sent", cam, model.expected[cam][entry].long_row,
                               model.expected[cam][entry].short_row));
      for (int cam = 0; cam < 4; cam++) model.expected[cam].delete();
    end
  endtask

  // Compare every status register with the model; call only while quiet
  task automatic check_counters();
    bit [15:0] value;
    note("checking status registers");
    for (int cam = 0; cam < 4; cam++) begin
      expect_range(REG_GOOD + 7'(cam), model.good[cam] - model.good_slack[cam], model.good[cam], $sformatf("GOOD_CAM%0d", cam));
      expect_range(REG_BAD + 7'(cam), model.bad[cam], model.bad[cam] + model.bad_slack[cam], $sformatf("BAD_CAM%0d", cam));
      expect_range(REG_DROP + 7'(cam), model.drop[cam], model.drop[cam], $sformatf("DROP_CAM%0d", cam));
      expect_range(REG_ORPHAN + 7'(cam), model.orphan[cam], model.orphan[cam] + model.orphan_slack[cam], $sformatf("ORPHAN_CAM%0d", cam));
    end
    expect_register(REG_TUPLES, 16'(model.tuples_seen), "TUPLES");
    expect_register(REG_FREE_SLOTS, 16'(SLOTS - model.waiting_total()), "FREE_SLOTS");
    expect_register(REG_ERROR, 16'h0000, "ERROR");
    spi_read(REG_LATENCY_MAX, value);
    check_latency_register(value);
  endtask

  // The core's count starts when the last word is written, which is after the row's last word at the pins
  function automatic void check_latency_register(bit [15:0] value);
    int ceiling;
    int floor;
    if (u_monitor.tuples_since_clear == 0) begin
      if (value != 0) model.fail($sformatf("LATENCY_MAX is %0d with no tuple since it was cleared", value));
      return;
    end
    ceiling = u_monitor.latency_all_max > 255 ? 255 : u_monitor.latency_all_max;
    floor = u_monitor.latency_all_max - LANE_ALLOWANCE;
    if (floor > 255) floor = 255;
    if (floor < 1) floor = 1;
    if (int'(value) < floor || int'(value) > ceiling || value[15:8] != 0)
      model.fail($sformatf("LATENCY_MAX is %0d, the pins give %0d to %0d", value, floor, ceiling));
  endfunction

  function automatic void expect_no_drop();
    for (int cam = 0; cam < 4; cam++)
      if (model.drop[cam] != 0) model.fail($sformatf("camera %0d lost %0d rows for want of a slot", cam, model.drop[cam]));
  endfunction

  // Tests

  // Sustained traffic on all four cameras with the six-row offset
  task automatic run_workload();
    int tuples;
    bit [15:0] value;
    tuples = 20;
    if ($value$plusargs("tuples=%d", tuples)) note($sformatf("%0d tuples a camera", tuples));
    // start all four together, so that slot requests meet in one cycle and tuples queue four deep
    for (int cam = 0; cam < 4; cam++) queue_stream(cam, 0, tuples, 6, 1);
    for (int cam = 0; cam < 4; cam++) begin
      wait_camera_idle(cam);
      note($sformatf("camera %0d has sent its rows, %0d tuples out so far", cam, model.tuples_seen));
    end
    wait_quiet();
    check_counters();
    spi_read(REG_LATENCY_MAX, value);
    if (u_monitor.latency_all_max > 255 + LANE_ALLOWANCE && value != 16'h00FF)
      model.fail($sformatf("LATENCY_MAX is %0d after tuples that waited %0d cycles, expected saturation at 255", value, u_monitor.latency_all_max));
    expect_no_drop();
    if (model.tuples_seen != 4 * tuples) model.fail($sformatf("%0d tuples sent, expected %0d", model.tuples_seen, 4 * tuples));
    if (u_monitor.spacings == 0) model.fail("no two tuples were queued back to back, so tuple_cycles was not measured");
    note($sformatf("%0d back-to-back spacings measured", u_monitor.spacings));
    $display("FIGURE tuple_cycles %0d", u_monitor.tuple_cycles);
    $display("FIGURE idle_cycles %0d", u_monitor.idle_cycles);
  endtask

  // The SRAMs are neither read nor written while test_mode is high. Slots 0 to 9, one in each
  // SRAM, first hold rows that all carry the same pixels (short rows too, because a freed slot
  // is taken again at once). Ten long rows sent in test mode then wait in those slots, so
  // their tuples must carry those pixels and not their own.
  task automatic test_mode_keeps_sram();
    bit [31:0] kept_seed;
    kept_seed = 32'h2545_F491;

    note("rst_n, then cameras 0 and 1 send five tuples each, all rows with the same pixels, through the low slots");
    pulse_reset(200);
    #200;
    for (int cam = 0; cam < 2; cam++) begin
      queue_stream(cam, 0, 5, 5, 1);
      foreach (camera_queue[cam][entry]) camera_queue[cam][entry].seed = kept_seed;
    end
    wait_quiet();
    expect_register(REG_FREE_SLOTS, 16'd40, "FREE_SLOTS before test mode");

    note("test_mode high, cameras 0 and 1 send five long rows each at the core_clk rate into slots 0 to 9");
    for (int cam = 0; cam < 4; cam++) wait_camera_idle(cam);
    @(posedge core_clk);
    #2.5;
    test_mode = 1;
    for (int cam = 0; cam < 2; cam++) begin
      camera_core_rate[cam] = 1;
      for (int row = 10; row < 15; row++) queue_row(cam, 1, row);
    end
    for (int cam = 0; cam < 2; cam++) wait_camera_idle(cam);
    repeat (50) @(posedge core_clk);
    for (int cam = 0; cam < 2; cam++) begin
      if (model.waiting[cam][1].size() != 5) model.fail($sformatf("camera %0d has not five long rows waiting after test mode", cam));
      foreach (model.waiting[cam][1][entry]) model.waiting[cam][1][entry].seed = kept_seed;
      camera_core_rate[cam] = 0;
    end
    @(posedge core_clk);
    #2.5;
    test_mode = 0;
    #500;

    note("test_mode low, the short rows pair, and every long half must carry the pixels stored before test mode");
    for (int cam = 0; cam < 2; cam++)
      for (int row = 10; row < 15; row++) queue_row(cam, 0, row);
    wait_quiet();
    check_counters();
  endtask

  // Uncontended tuples, the first with both slots in one SRAM
  task automatic run_latency();
    bit [15:0] value;

    // slot order 0, 1 to 9, then 10 for camera 0's short row
    note("camera 0 long row 0 takes the first slot");
    queue_row(0, 1, 0);
    #1000;
    note("cameras 1 to 3 fill the next nine slots");
    for (int row = 0; row < 3; row++)
      for (int cam = 1; cam < 4; cam++) queue_row(cam, 1, row);
    #58000;
    note("camera 0 short row 0 takes slot 10, in the same SRAM as slot 0");
    queue_row(0, 0, 0);
    wait_camera_idle(0);
    #2000;

    // one tuple at a time, each formed while the output is idle
    for (int row = 0; row < 3; row++)
      for (int cam = 1; cam < 4; cam++) begin
        note($sformatf("camera %0d short row %0d", cam, row));
        queue_row(cam, 0, row);
        #14000;
      end
    wait_quiet();

    spi_read(REG_LATENCY_MAX, value);
    note($sformatf("LATENCY_MAX %0d, pins %0d cycles at most over %0d quiet tuples", value, u_monitor.latency_quiet_max,
                   u_monitor.latency_quiet_count));
    if (u_monitor.latency_quiet_count != 10) model.fail($sformatf("%0d quiet tuples, expected 10", u_monitor.latency_quiet_count));
    if (value > 10 || value == 0) model.fail($sformatf("release latency %0d outside 1 to 10 cycles", value));
    check_latency_register(value);
    $display("FIGURE release_latency %0d", value);
    check_counters();

    note("write clears LATENCY_MAX");
    spi_write(REG_LATENCY_MAX, 16'h1234);
    expect_register(REG_LATENCY_MAX, 16'h0000, "LATENCY_MAX after clear");

    test_mode_keeps_sram();
  endtask

  // The lane reset may land on either side of the commit that frees all ten rows, so 0 or 10
  // orphans are right. Timed to land a few cycles after it, while the freed rows still drain.
  task automatic lane_reset_after_quota();
    int reset_offset_ns;
    int start_word;
    bit [15:0] value;
    reset_offset_ns = 160;
    void'($value$plusargs("reset_offset_ns=%d", reset_offset_ns));

    // start the write so that its 32nd edge, 3,150 ns on, follows the row's last word by the offset
    start_word = PIXELS + 11 - (3150 - reset_offset_ns) / 20;

    note("camera 0 fills its quota from seven short rows, lane reset just after the last commit");
    queue_row(0, 0, 0);
    queue_row(0, 1, 0);
    for (int row = 100; row < 107; row++) queue_row(0, 0, row);
    for (int row = 10; row < 13; row++) queue_row(0, 1, row);
    while (!(camera_busy[0] && camera_queue[0].size() == 0 && camera_word[0] >= start_word)) @(negedge cam_pclk0);
    spi_write(REG_CONTROL, 16'h0001);
    wait_camera_idle(0);
    #2000;
    spi_write(REG_CONTROL, 16'h0000);
    #2000;

    spi_read(REG_ORPHAN, value);
    note($sformatf("ORPHAN_CAM0 %0d after the lane reset", value));
    if (value != 0 && value != 10) model.fail($sformatf("ORPHAN_CAM0 reads %0d, expected 0 or 10", value));
    expect_register(REG_FREE_SLOTS, 16'd40, "FREE_SLOTS after the lane reset");
    expect_range(REG_GOOD, 11, 12, "GOOD_CAM0");
    spi_write(REG_GOOD, 16'h0000);
    spi_write(REG_BAD, 16'h0000);
    spi_write(REG_ORPHAN, 16'h0000);
    spi_write(REG_TUPLES, 16'h0000);
  endtask

  // rst_n, each lane reset bit and spi_cs_n, each alone in mid-traffic
  task automatic run_resets();
    bit [15:0] value;
    realtime released;

    lane_reset_after_quota();

    for (int cam = 0; cam < 4; cam++) queue_stream(cam, 0, 4, 2, cam[0] == 0);
    wait_row_middle(1);
    #3000;

    note("rst_n low in mid-row");
    assert_reset();
    if (camera_busy[0]) camera_abort[0] = 1;
    camera_queue[0].delete();
    #1000;
    release_reset();
    released = $realtime;
    arm_camera(0, released);
    queue_stream(0, 20, 3, 1, 1);
    note("SPI access at once after rst_n");
    spi_read(REG_ID, value);
    if (value !== 16'hB9A1) model.fail($sformatf("first SPI read after rst_n gives %h", value));
    expect_register(REG_FRAME_ROWS, 16'h0800, "FRAME_ROWS after rst_n");
    wait_quiet();
    check_counters();

    for (int cam = 0; cam < 4; cam++) queue_stream(cam, 40, 4, 1, 1);
    for (int lane = 0; lane < 4; lane++) begin
      wait_row_middle(lane);
      note($sformatf("lane reset %0d set in mid-row", lane));
      spi_write(REG_CONTROL, 16'(1 << lane));
      camera_queue[lane].delete();
      wait_camera_idle(lane);
      #500;
      spi_write(REG_CONTROL, 16'h0000);
      note($sformatf("lane reset %0d cleared, row on the first edge allowed", lane));
      arm_camera(lane, u_spi.last_edge + 8 * CORE_NS);
      queue_stream(lane, 60 + 10 * lane, 2, 0, 1);
    end

    // Tuples of all four cameras form together, so camera 3's waits behind three others
    for (int cam = 0; cam < 4; cam++) wait_camera_idle(cam);
    note("lane reset 3 while its tuple waits in the release queue");
    for (int cam = 0; cam < 4; cam++) begin
      queue_row(cam, 1, 90);
      queue_row(cam, 0, 90);
      queue_row(cam, 1, 91);
    end
    while (!(camera_busy[3] && camera_queue[3].size() == 0)) @(posedge core_clk);
    wait_row_middle(3);
    if (model.expected[3].size() == 0) model.fail("camera 3's tuple left before the lane reset, so the case was not set up");
    spi_write(REG_CONTROL, 16'h0008);
    wait_camera_idle(3);
    spi_write(REG_CONTROL, 16'h0000);
    wait_quiet();
    check_counters();

    note("spi_cs_n high before the 32nd edge, mid-traffic");
    for (int cam = 0; cam < 4; cam++) queue_stream(cam, 100, 1, 0, 1);
    wait_row_middle(2);
    u_spi.transfer(1, REG_CONTROL, 16'h000F, value, 31);
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after a frame cut at edge 31");
    u_spi.transfer(0, REG_ID, 16'h0000, value, 8);
    expect_register(REG_ID, 16'hB9A1, "ID after a frame cut at edge 8");
    u_spi.transfer(1, REG_FRAME_ROWS, 16'h0100, value, 20);
    expect_register(REG_FRAME_ROWS, 16'h0800, "FRAME_ROWS after a frame cut at edge 20");
    wait_quiet();
    check_counters();
  endtask

  // Camera 2 sends one row at a 3 ns pixel clock, beyond the specified rate, so that its
  // words arrive faster than write port 2 can store them and the port overflows
  task automatic write_port_overflow();
    row_t lost;

    note("camera 2 long row 500 at a 3 ns pixel clock overflows write port 2");
    camera_period_ns[2] = 3.0;
    queue_row(2, 1, 500);
    wait_camera_idle(2);
    camera_period_ns[2] = PCLK_NS;
    #2000;

    // The lane judges the row good, but the port closes it as bad and frees its slot,
    // so it never waits for a partner. GOOD_CAM2 may count it either way.
    lost = model.waiting[2][1].pop_back();
    if (lost.row != 500) model.fail($sformatf("camera 2 row L%0d waits where L500 was expected", lost.row));
    model.good_slack[2]++;
    expect_register(REG_ERROR, 16'h0040, "ERROR after the overflow of write port 2");
    expect_register(REG_FREE_SLOTS, 16'(SLOTS - model.waiting_total()), "FREE_SLOTS after the overflow");
    spi_write(REG_ERROR, 16'h0040);
    expect_register(REG_ERROR, 16'h0000, "ERROR after clearing the overflow bit");

    note("write port 2 resumes at the next header, long and short row 500 pair");
    queue_row(2, 1, 500);
    queue_row(2, 0, 500);
    wait_quiet();
    check_counters();
  endtask

  // Every kind of bad row, among rows that wait in neighbouring slots
  task automatic run_row_errors();
    spi_write(REG_FRAME_ROWS, 16'd1000);
    inject(0, 1, 3, ROW_SHORT);
    inject(0, 0, 5, ROW_LONG);
    inject(0, 1, 7, ROW_BAD_CRC);
    inject(1, 0, 1, ROW_NO_END);
    inject(1, 1, 5, ROW_CUT);
    inject(1, 0, 4, ROW_BAD_MARKER_HIGH);
    inject(1, 0, 6, ROW_NO_END_RESTART);
    inject(2, 1, 2, ROW_BAD_MARKER_LOW);
    inject(2, 0, 6, ROW_BAD_CRC);
    note("cameras 0 and 1 with the six-row offset, camera 2 with three, camera 3 at the frame's last rows");
    queue_stream(0, 0, 8, 6, 1);
    queue_stream(1, 0, 8, 6, 1);
    queue_stream(2, 0, 9, 3, 1);
    queue_stream(3, 993, 7, 1, 1);
    queue_row(3, 1, 1000);
    queue_row(3, 0, 1000);
    queue_row(3, 1, 1500);
    queue_row(3, 0, 2047);
    wait_quiet();
    check_counters();

    write_port_overflow();

    // Each stub opens a row with a good header, and the next start code closes it as bad
    note("2,100 header-only rows on every camera take BAD_CAMn past 2,047");
    for (int cam = 0; cam < 4; cam++) begin
      for (int stub = 0; stub < 2100; stub++) camera_queue[cam].push_back(make_row(cam, 1, 900 + stub % 50, ROW_STUB, 6));
      queue_stream(cam, 600, 1, 0, 1);
    end
    wait_quiet();
    check_counters();
  endtask

  // Two nearby losses in one camera's streams
  task automatic run_pairing();
    note("camera 0 loses S4 and L11, camera 1 only S3, camera 2 L3 and S5");
    inject(0, 0, 4, ROW_BAD_CRC);
    inject(0, 1, 11, ROW_BAD_CRC);
    inject(1, 0, 3, ROW_BAD_CRC);
    inject(2, 1, 3, ROW_SHORT);
    inject(2, 0, 5, ROW_LONG);
    queue_stream(0, 0, 12, 6, 1);
    queue_stream(1, 0, 12, 6, 1);
    queue_stream(2, 0, 14, 2, 1);

    // Six waiting short rows become older than one long row at once
    note("camera 3 loses both rows 2 and long rows 4 to 8");
    inject(3, 1, 2, ROW_BAD_CRC);
    inject(3, 0, 2, ROW_BAD_CRC);
    for (int row = 4; row < 9; row++) inject(3, 1, row, ROW_BAD_MARKER_LOW);
    queue_stream(3, 0, 12, 0, 0);
    wait_quiet();
    check_counters();
  endtask

  // Short rows lead, so the short lists hold the waiting rows
  task automatic run_short_first();
    inject(1, 1, 2, ROW_BAD_CRC);
    inject(3, 0, 4, ROW_BAD_CRC);
    queue_stream(0, 0, 8, 6, 0);
    queue_stream(1, 0, 9, 3, 0);
    queue_stream(2, 0, 10, 0, 0);
    queue_stream(3, 0, 10, 4, 1);
    wait_quiet();
    check_counters();
  endtask

  // Pairing across the end of a 720-row frame, the quota safeguard and a refused slot
  task automatic run_frame_wrap();
    spi_write(REG_FRAME_ROWS, 16'd720);
    expect_register(REG_FRAME_ROWS, 16'd720, "FRAME_ROWS");
    note("camera 0 long 718 and short 719 bad, camera 1 short rows first, header 720 bad");
    inject(0, 1, 718, ROW_BAD_CRC);
    inject(0, 0, 719, ROW_BAD_CRC);
    queue_stream(0, 715, 9, 4, 1, 720);
    queue_stream(1, 716, 8, 2, 0, 720);
    queue_row(1, 1, 720);
    queue_row(1, 0, 4);

    note("camera 2: short rows older than every waiting long row fill the quota");
    for (int row = 100; row < 107; row++) queue_row(2, 1, row);
    for (int row = 10; row < 13; row++) queue_row(2, 0, row);
    queue_stream(2, 107, 2, 0, 1, 720);

    note("camera 3: nine rows wait and a tuple is out, so the next row gets no slot");
    for (int row = 200; row < 207; row++) queue_row(3, 1, row);
    queue_row(3, 0, 150);
    queue_row(3, 0, 151);
    queue_row(3, 0, 200);
    queue_row(3, 1, 207);
    queue_row(3, 0, 201);
    queue_row(3, 1, 208);
    queue_row(3, 0, 202);

    // Fill the quota from each side: camera 0 on a short row, camera 1 on a long one
    note("cameras 0 and 1: the quota fills on a short row and on a long row");
    for (int row = 100; row < 107; row++) begin
      queue_row(0, 1, row);
      queue_row(1, 0, row);
    end
    for (int row = 10; row < 13; row++) begin
      queue_row(0, 0, row);
      queue_row(1, 1, row);
    end
    queue_stream(0, 107, 1, 0, 1, 720);
    queue_stream(1, 107, 1, 0, 0, 720);
    wait_quiet();
    check_counters();

    refused_rounds();
  endtask

  // Camera 1 keeps nine rows waiting that neither pair nor age out. In each round it pairs
  // one more long row just after cameras 0, 2 and 3 form a tuple each, so it holds all ten
  // slots while four tuples are read, and every header-only row it sends then is refused.
  task automatic refused_rounds();
    int refused_per_round;
    refused_per_round = 480;

    // Start from rst_n, so that no earlier row waits and FRAME_ROWS is 2048 again
    note("rst_n, then camera 1 long rows 1023 to 1029 and short rows 0 and 1 wait");
    pulse_reset(200);
    #200;

    // Send the short rows last. Every later long row lies more than half a frame after
    // short row 0, so no commit frees a row of the other list.
    for (int row = 1023; row < 1030; row++) queue_row(1, 1, row);
    queue_row(1, 0, 0);
    queue_row(1, 0, 1);
    for (int cam = 0; cam < 4; cam++) if (cam != 1) queue_row(cam, 1, 10);

    for (int round = 0; round < 5; round++) begin
      align_cameras();
      note($sformatf("round %0d: cameras 0, 2 and 3 pair row %0d, camera 1 pairs row %0d and is refused %0d times",
                     round, 10 + round, 1023 + round, refused_per_round));
      for (int cam = 0; cam < 4; cam++) if (cam != 1) queue_row(cam, 0, 10 + round);

      // start camera 1 later, so that its tuple is read last
      #300;
      queue_row(1, 0, 1023 + round);
      for (int stub = 0; stub < refused_per_round; stub++) camera_queue[1].push_back(make_row(1, 1, 1500 + stub % 50, ROW_STUB, 0));
      for (int cam = 0; cam < 4; cam++) if (cam != 1) queue_row(cam, 1, 11 + round);

      // refill the long list once camera 1's tuple has left, which also closes the last stub
      wait_camera_idle(1);
      while (model.tuples_held[1] != 0) @(posedge core_clk);
      #1000;
      queue_row(1, 1, 1030 + round);
    end
    wait_quiet();
    note($sformatf("camera 1 refused %0d rows", model.drop[1]));
    if (model.drop[1] < 2048) model.fail($sformatf("camera 1 refused only %0d rows, so DROP_CAM1 never passed 2,047", model.drop[1]));
    check_counters();
  endtask

  // A lane reset must free the waiting rows so that a later frame never pairs with them
  task automatic run_lane_reset_stale();
    note("camera 1 long rows 100 to 106 wait, lane reset while short 100 is stored");
    queue_stream(0, 0, 12, 1, 1);
    for (int row = 100; row < 107; row++) queue_row(1, 1, row);
    queue_row(1, 0, 100);
    while (!(camera_busy[1] && camera_queue[1].size() == 0)) @(posedge core_clk);
    wait_row_middle(1);
    spi_write(REG_CONTROL, 16'h0002);
    queue_row(1, 1, 107);
    wait_camera_idle(1);

    note("a later frame: lane reset cleared during its long row 106");
    queue_row(1, 1, 106);
    wait_row_middle(1);
    spi_write(REG_CONTROL, 16'h0000);
    for (int step = 0; step < 8; step++) begin
      queue_row(1, 1, 107 + step);
      queue_row(1, 0, 101 + step);
    end
    wait_quiet();
    check_counters();
  endtask

  // Wait for an idle moment early in a pixel clock period, so that rows queued now start together
  task automatic align_cameras();
    for (int cam = 0; cam < 4; cam++) wait_camera_idle(cam);
    @(posedge cam_pclk0);
    #1;
  endtask

  // Seven long rows and three older short rows fill a camera's quota of 10 slots
  task automatic queue_quota_fill(int cam, int long_first_row, int short_first_row);
    for (int row = long_first_row; row < long_first_row + 7; row++) queue_row(cam, 1, row);
    for (int row = short_first_row; row < short_first_row + 3; row++) queue_row(cam, 0, row);
  endtask

  // Slot requests of all four lanes in one cycle, the whole pool in use, and row ages near half a frame
  task automatic run_slots();
    note("cameras 0 to 2 take slots 0 to 2, then all four fill their quotas in step from slot 3");
    align_cameras();
    for (int cam = 0; cam < 3; cam++) begin
      queue_row(cam, 1, 99, 24 - 4 * cam);
      queue_quota_fill(cam, 100, 10);
      #80;
    end
    // camera 3 starts with the second rows of cameras 0 to 2
    #((PIXELS + 11 + 24) * PCLK_NS - 240);
    queue_quota_fill(3, 100, 10);
    wait_quiet();
    check_counters();

    note("all four fill their quotas in step from slot 0, four slot requests a cycle");
    align_cameras();
    for (int cam = 0; cam < 4; cam++) queue_quota_fill(cam, 200, 20);
    wait_quiet();
    check_counters();

    // The tenth row pairs, so a row written into a wrong slot shows in the output
    note("the pool filled one request a cycle, cameras 80 ns apart, the last rows pair");
    align_cameras();
    for (int cam = 0; cam < 4; cam++) begin
      for (int row = 300; row < 307; row++) queue_row(cam, 1, row);
      queue_row(cam, 0, 30);
      queue_row(cam, 0, 31);
      queue_row(cam, 0, 300);
      #80;
    end
    wait_quiet();
    check_counters();

    note("one tuple a camera, all four formed in one cycle, which frees the waiting rows");
    align_cameras();
    for (int cam = 0; cam < 4; cam++) begin
      queue_row(cam, 1, 400);
      queue_row(cam, 0, 400);
    end
    wait_quiet();

    // With 1,500 rows, a partner behind the commit by 751 to 1,006 rows is newer, not older
    note("FRAME_ROWS 1500: partner rows 800 behind the commit stay, at every list position");
    spi_write(REG_FRAME_ROWS, 16'd1500);
    for (int cam = 0; cam < 4; cam++)
      for (int step = 0; step < 16; step++) begin
        bit lead_long;
        lead_long = step < 8;
        queue_row(cam, lead_long, step);
        queue_row(cam, !lead_long, step + 800);
        queue_row(cam, !lead_long, step);
      end
    wait_quiet();
    check_counters();
  endtask

  // Registers, reset values and access rules
  task automatic run_spi();
    bit [15:0] value;
    bit [6:0] unused[6];

    note("reset values");
    expect_register(REG_ID, 16'hB9A1, "ID");
    expect_register(REG_CONTROL, 16'h0000, "CONTROL");
    expect_register(REG_FRAME_ROWS, 16'h0800, "FRAME_ROWS");
    expect_register(REG_LATENCY_MAX, 16'h0000, "LATENCY_MAX");
    expect_register(REG_ERROR, 16'h0000, "ERROR");
    expect_register(REG_FREE_SLOTS, 16'h0028, "FREE_SLOTS");
    expect_register(REG_TUPLES, 16'h0000, "TUPLES");
    for (int cam = 0; cam < 4; cam++) begin
      expect_register(REG_GOOD + 7'(cam), 16'h0000, "GOOD_CAMn");
      expect_register(REG_BAD + 7'(cam), 16'h0000, "BAD_CAMn");
      expect_register(REG_DROP + 7'(cam), 16'h0000, "DROP_CAMn");
      expect_register(REG_ORPHAN + 7'(cam), 16'h0000, "ORPHAN_CAMn");
    end

    note("unused addresses and read-only registers");
    unused = '{7'h07, 7'h08, 7'h0F, 7'h20, 7'h40, 7'h7F};
    foreach (unused[entry]) begin
      bit [6:0] address;
      address = unused[entry];
      spi_write(address, 16'hFFFF);
      expect_register(address, 16'h0000, $sformatf("unused %h", address));
    end
    spi_write(REG_ID, 16'h1234);
    expect_register(REG_ID, 16'hB9A1, "ID after a write");
    spi_write(REG_FREE_SLOTS, 16'h0000);
    expect_register(REG_FREE_SLOTS, 16'h0028, "FREE_SLOTS after a write");
    spi_write(REG_ERROR, 16'hFFFF);
    expect_register(REG_ERROR, 16'h0000, "ERROR after writing ones");

    note("read-write registers and reserved bits");
    spi_write(REG_CONTROL, 16'hFFF5);
    expect_register(REG_CONTROL, 16'h0005, "CONTROL");
    spi_write(REG_CONTROL, 16'h000A);
    expect_register(REG_CONTROL, 16'h000A, "CONTROL");
    spi_write(REG_CONTROL, 16'h0000);
    expect_register(REG_CONTROL, 16'h0000, "CONTROL");
    spi_write(REG_FRAME_ROWS, 16'hFFFF);
    expect_register(REG_FRAME_ROWS, 16'h0FFF, "FRAME_ROWS");
    spi_write(REG_FRAME_ROWS, 16'h0555);
    expect_register(REG_FRAME_ROWS, 16'h0555, "FRAME_ROWS");
    spi_write(REG_FRAME_ROWS, 16'h02AA);
    expect_register(REG_FRAME_ROWS, 16'h02AA, "FRAME_ROWS");

    note("FRAME_ROWS 1 acts as 2048, so row 1500 is good");
    spi_write(REG_FRAME_ROWS, 16'h0001);
    inject(1, 0, 3, ROW_BAD_CRC);
    queue_stream(0, 1500, 1, 0, 1);
    queue_stream(1, 3, 1, 0, 1);
    wait_quiet();
    note("FRAME_ROWS 2 makes row 2 bad and row 1 good");
    spi_write(REG_FRAME_ROWS, 16'h0002);
    queue_stream(2, 1, 1, 0, 0);
    queue_row(3, 1, 2);
    wait_quiet();
    check_counters();

    note("write-clear of every counter");
    spi_write(REG_GOOD + 7'd0, 16'hFFFF);
    expect_register(REG_GOOD + 7'd0, 16'h0000, "GOOD_CAM0 after clear");
    expect_register(REG_GOOD + 7'd1, 16'h0001, "GOOD_CAM1 kept");
    for (int cam = 1; cam < 4; cam++) spi_write(REG_GOOD + 7'(cam), 16'h0000);
    for (int cam = 0; cam < 4; cam++) begin
      spi_write(REG_BAD + 7'(cam), 16'h0000);
      spi_write(REG_DROP + 7'(cam), 16'h0000);
      spi_write(REG_ORPHAN + 7'(cam), 16'h0000);
    end
    spi_write(REG_TUPLES, 16'h0000);
    spi_write(REG_LATENCY_MAX, 16'h0000);
    check_counters();

    note("write with spi_cs_n rising 5 ns after the 32nd edge");
    spi_write(REG_FRAME_ROWS, 16'h02D0, 1);
    expect_register(REG_FRAME_ROWS, 16'h02D0, "FRAME_ROWS after an early chip-select release");
    spi_write(REG_CONTROL, 16'h0003, 1);
    expect_register(REG_CONTROL, 16'h0003, "CONTROL after an early chip-select release");
    spi_write(REG_CONTROL, 16'h0000, 1);
    expect_register(REG_CONTROL, 16'h0000, "CONTROL");

    note("frames cut before the 32nd edge are ignored");
    u_spi.transfer(1, REG_FRAME_ROWS, 16'h0100, value, 31);
    expect_register(REG_FRAME_ROWS, 16'h02D0, "FRAME_ROWS after a frame of 31 edges");

    note("accesses during rst_n are ignored and read zero");
    assert_reset();
    #200;
    u_spi.transfer(1, REG_FRAME_ROWS, 16'h0123, value);
    u_spi.transfer(0, REG_ID, 16'h0000, value);
    if (value !== 16'h0000) model.fail($sformatf("ID read during reset gives %h", value));
    release_reset();
    note("first frame after rst_n");
    spi_read(REG_ID, value);
    if (value !== 16'hB9A1) model.fail($sformatf("first read after rst_n gives %h", value));
    expect_register(REG_FRAME_ROWS, 16'h0800, "FRAME_ROWS after rst_n");
    spi_write(REG_CONTROL, 16'h0004);
    expect_register(REG_CONTROL, 16'h0004, "CONTROL");
    spi_write(REG_CONTROL, 16'h0000);
  endtask

  // Random offsets, errors, bursts of lost rows and two lane resets
  task automatic run_random();
    row_kind_t kinds[8];
    int first_lane;
    kinds = '{ROW_SHORT, ROW_LONG, ROW_NO_END, ROW_NO_END_RESTART, ROW_CUT, ROW_BAD_CRC, ROW_BAD_MARKER_HIGH, ROW_BAD_HEADER};
    for (int cam = 0; cam < 4; cam++) begin
      int offset;
      int count;
      int first;
      bit long_first;
      offset = $urandom_range(6, 0);
      count = $urandom_range(10, 6);
      first = $urandom_range(2047, 0);
      long_first = 1'($urandom);
      note($sformatf("camera %0d: rows from %0d, offset %0d, %s first", cam, first, offset, long_first ? "long" : "short"));
      for (int row = first; row < first + count + offset; row++)
        for (int exposure = 0; exposure < 2; exposure++)
          if ($urandom_range(99, 0) < 10) begin
            row_kind_t kind;
            kind = kinds[$urandom_range(7, 0)];
            if (kind == ROW_BAD_HEADER) kind = ROW_BAD_CRC;
            inject(cam, 1'(exposure), row % 2048, kind);
          end

      // lose a run of trailing rows, so that the leading list overflows its seven places
      if ($urandom_range(1, 0) == 1) begin
        int burst_first;
        int burst_length;
        burst_first = first + $urandom_range(2, 0);
        burst_length = $urandom_range(4, 2);
        for (int row = burst_first; row < burst_first + burst_length; row++) inject(cam, !long_first, row % 2048, ROW_BAD_CRC);
      end

      for (int step = 0; step < count + offset; step++) begin
        int blank;
        blank = $urandom_range(300, 16);
        if (step < count) queue_row(cam, long_first, (first + step) % 2048, blank);
        if (step >= offset) queue_row(cam, !long_first, (first + step - offset) % 2048, blank);
      end
    end
    faults.delete();

    first_lane = $urandom_range(3, 0);
    for (int turn = 0; turn < 2; turn++) begin
      int lane;
      lane = (first_lane + 1 + turn) % 4;
      #(1.0 * $urandom_range(100000, 30000));
      wait_row_middle(lane);
      note($sformatf("lane reset %0d", lane));
      spi_write(REG_CONTROL, 16'(1 << lane));
      camera_queue[lane].delete();
      wait_camera_idle(lane);
      spi_write(REG_CONTROL, 16'h0000);
      arm_camera(lane, u_spi.last_edge + 8 * CORE_NS);
      queue_stream(lane, 300 + 20 * turn, 3, $urandom_range(6, 0), 1'($urandom));
    end
    wait_quiet();
    check_counters();
  endtask

  // Main sequence

  initial begin
    $timeformat(-9, 1, " ns", 12);
    rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    lane_reset_bits = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    // Move camera 3's rising edge from 14.6 to 4.6 ns in the period, into the core cycle of the others
    if (test_name == "slots") begin
      camera_delay_ns[3] = 10.0;
      watchdog_ns = 4.0e6;
    end
    note($sformatf("test %s, seed %0d", test_name, seed));

    // Run the clocks with rst_n high first, so that the reset synchronizers load ones and every
    // asynchronous reset then sees a falling edge, whatever the registers start at. The design's
    // assertions stay off until reset has been applied, since before it the registers hold their
    // random start values: a gate-level bp_core started from some of them made lane 3 pop its
    // FIFO at 5 ns with a read pointer that was no Gray step.
    $assertoff;
    #100;
    rst_n = 0;
    model.reset_asserted();
    #200;
    $asserton;
    release_reset();
    #200;

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "resets": run_resets();
      "row_errors": run_row_errors();
      "pairing": run_pairing();
      "short_first": run_short_first();
      "frame_wrap": run_frame_wrap();
      "lane_reset_stale": run_lane_reset_stale();
      "spi": run_spi();
      "slots": run_slots();
      "random": run_random();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase

    if (u_monitor.idle_cycles != 0) model.fail($sformatf("%0d idle output cycles while a tuple was queued", u_monitor.idle_cycles));
    if (u_monitor.tuple_cycles > PIXELS) model.fail($sformatf("back-to-back tuples %0d cycles apart", u_monitor.tuple_cycles));
    note($sformatf("%0d tuples checked, %0d errors", model.tuples_seen, model.errors));
    finish_run();
  end

endmodule
