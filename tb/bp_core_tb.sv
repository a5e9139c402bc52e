// Core partition testbench
`timescale 1ns / 1ps

module bp_core_tb;
  import bp_tb_pkg::*;

  // Blanking after each row, longer than the drain of a rule 4 kill
  localparam int BLANK_CYCLES = 40;

  logic             core_clk;
  logic             rst_n;
  logic             test_mode;
  logic             scan_en;
  logic [3:0]       scan_in;
  wire  [3:0]       scan_out;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_head;
  logic [3:0][63:0] lane_data;
  logic [3:0]       lane_last;
  logic [3:0]       lane_ok;
  logic [3:0]       withhold;
  logic [3:0]       cfg_lane_reset;
  logic [11:0]      cfg_frame_rows;
  logic             cfg_latency_clear;
  wire              pair_valid;
  wire              pair_row_start;
  wire  [23:0]      pair_data;
  wire  [1:0]       pair_cam;
  wire  [5:0]       sts_free_slots;
  wire  [7:0]       sts_latency_max;
  wire              sts_tuple;
  wire  [3:0]       sts_drop;
  wire  [3:0]       sts_orphan;
  wire              sts_parity_error;
  wire  [3:0]       sts_overflow;

  string test_name;
  int seed;
  realtime watchdog_ns;
  bit reset_seen;
  int orphan_count[4];
  int drop_count[4];
  int tuple_count;

  // Core clock, 100 MHz
  initial begin
    core_clk = 0;
    forever #(CORE_NS / 2) core_clk = ~core_clk;
  end

  // Lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    bp_lane_source #(.LANE(lane)) u_source (
      .core_clk         (core_clk),
      .rst_n            (rst_n),
      .lane_reset       (cfg_lane_reset[lane]),
      .withhold_verdict (withhold[lane]),
      .valid            (lane_valid[lane]),
      .head             (lane_head[lane]),
      .data             (lane_data[lane]),
      .last             (lane_last[lane]),
      .ok               (lane_ok[lane])
    );
  end

  bp_core dut (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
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

  // Sample the pair outputs on the falling edge, halfway between their changes
  bp_output_monitor u_monitor (
    .out_clk       (!core_clk),
    .rst_n         (rst_n),
    .out_valid     (pair_valid),
    .out_row_start (pair_row_start),
    .out_cam       (pair_cam),
    .out_data      (pair_data)
  );

  // Progress and verdict
  function automatic void note(string text);
    $display("%t core bench: %s", $realtime, text);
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

  // Status pulses
  always @(negedge core_clk) begin
    if (!rst_n) begin
      reset_seen = 1;
    end else if (reset_seen) begin
      for (int cam = 0; cam < 4; cam++) begin
        orphan_count[cam] += int'(sts_orphan[cam]);
        drop_count[cam] += int'(sts_drop[cam]);
      end
      tuple_count += int'(sts_tuple);
      if (sts_parity_error !== 1'b0) model.fail("sts_parity_error pulses on a row written without error");
      if (sts_overflow !== 4'd0) model.fail($sformatf("sts_overflow pulses (%b) at the specified lane rate", sts_overflow));
      if (sts_free_slots > 6'(SLOTS)) model.fail($sformatf("sts_free_slots reads %0d, above the pool of %0d", sts_free_slots, SLOTS));
    end
  end

  function automatic void clear_counts();
    for (int cam = 0; cam < 4; cam++) begin
      orphan_count[cam] = 0;
      drop_count[cam] = 0;
    end
    tuple_count = 0;
  endfunction

  // Reset, released just after a core_clk edge as the top releases it
  task automatic core_reset(int low_cycles);
    @(posedge core_clk);
    #2.5;
    rst_n = 0;
    cfg_lane_reset = 4'd0;
    cfg_frame_rows = 12'h800;
    cfg_latency_clear = 0;
    withhold = 4'd0;
    model.reset_asserted();
    u_monitor.clear_latency();
    clear_counts();
    for (int cam = 0; cam < 4; cam++) begin
      camera_queue[cam].delete();
      camera_armed[cam] = 0;
    end
    repeat (low_cycles) @(posedge core_clk);
    #0.5;
    rst_n = 1;
    model.reset_released($realtime);
    for (int cam = 0; cam < 4; cam++) model.accept_after[cam] = 0.0;
  endtask

  // Lane resets
  task automatic set_lane_reset_now(int lane);
    #0.5;
    cfg_lane_reset[lane] = 1'b1;
    model.lane_reset_set(lane);
    camera_queue[lane].delete();
    camera_armed[lane] = 0;
  endtask

  task automatic set_lane_reset(int lane);
    @(posedge core_clk);
    #0.5;
    cfg_lane_reset[lane] = 1'b1;
    model.lane_reset_set(lane);
    camera_queue[lane].delete();
    camera_armed[lane] = 0;
  endtask

  // Clear a lane reset; a row already queued starts in the same cycle
  task automatic clear_lane_reset(int lane);
    @(posedge core_clk);
    #0.5;
    cfg_lane_reset[lane] = 1'b0;
    model.lane_held[lane] = 0;
    model.accept_after[lane] = 0.0;
  endtask

  task automatic pulse_lane_reset(int lane, int high_cycles = 10);
    set_lane_reset(lane);
    repeat (high_cycles) @(posedge core_clk);
    clear_lane_reset(lane);
  endtask

  task automatic pulse_lane_reset_now(int lane, int high_cycles = 10);
    set_lane_reset_now(lane);
    repeat (high_cycles) @(posedge core_clk);
    clear_lane_reset(lane);
  endtask

  // Rows
  function automatic row_t make_row(int cam, bit long_exp, int row, row_kind_t kind = ROW_GOOD);
    row_t made;
    made.id = next_row_id++;
    made.cam = cam;
    made.long_exp = long_exp;
    made.row = ((row % 2048) + 2048) % 2048;
    made.kind = kind;
    made.blank = BLANK_CYCLES;
    made.seed = seed_of(made.id);
    return made;
  endfunction

  task automatic queue_row(int cam, bit long_exp, int row, row_kind_t kind = ROW_GOOD);
    camera_queue[cam].push_back(make_row(cam, long_exp, row, kind));
  endtask

  // The trailing exposure's row r follows the lead exposure's rows r+1 to r+offset
  task automatic queue_stream(int cam, int first, int count, int offset, bit long_first);
    for (int step = 0; step < count + offset; step++) begin
      if (step < count) queue_row(cam, long_first, first + step);
      if (step >= offset) queue_row(cam, !long_first, first + step - offset);
    end
  endtask

  // Start the next queued row of each camera in the same cycle
  task automatic arm_cameras(bit [3:0] cameras, int delay_cycles = 4);
    realtime start;
    @(posedge core_clk);
    start = $realtime + delay_cycles * CORE_NS;
    for (int cam = 0; cam < 4; cam++) begin
      if (cameras[cam]) begin
        camera_arm_time[cam] = start;
        camera_armed[cam] = 1;
      end
    end
  endtask

  task automatic wait_camera_idle(int cam);
    while (camera_busy[cam] || camera_queue[cam].size() != 0) @(posedge core_clk);
  endtask

  task automatic wait_all_idle();
    for (int cam = 0; cam < 4; cam++) wait_camera_idle(cam);
  endtask

  // Wait for the middle of a row while at least some rows of the camera wait
  task automatic wait_row_middle(int cam, int waiting = 0);
    realtime give_up;
    give_up = $realtime + 300000.0;
    while (!(camera_busy[cam] && camera_word[cam] >= 60 && camera_word[cam] < 200
             && model.waiting[cam][0].size() + model.waiting[cam][1].size() >= waiting) && $realtime < give_up)
      @(posedge core_clk);
    if ($realtime >= give_up) model.fail($sformatf("camera %0d sent no row to act in", cam));
  endtask

  // Wait for the close entry of the row that a lane is sending
  task automatic wait_close(int cam);
    realtime give_up;
    give_up = $realtime + 200000.0;
    do @(posedge core_clk); while (!(lane_valid[cam] && lane_last[cam]) && $realtime < give_up);
    if ($realtime >= give_up) model.fail($sformatf("camera %0d closed no row", cam));
  endtask

  // Wait until every queued row is sent and every predicted tuple has left
  task automatic wait_quiet(realtime limit_ns = 2.0e6);
    realtime give_up;
    give_up = $realtime + limit_ns;
    wait_all_idle();
    while ((model.queued_count() != 0 || (u_monitor.in_tuple && u_monitor.index < PIXELS)) && $realtime < give_up)
      @(posedge core_clk);
    repeat (50) @(posedge core_clk);
    if (model.queued_count() != 0) begin
      for (int cam = 0; cam < 4; cam++)
        foreach (model.expected[cam][entry])
          model.fail($sformatf("camera %0d tuple L%0d/S%0d never sent", cam, model.expected[cam][entry].long_row,
                               model.expected[cam][entry].short_row));
      for (int cam = 0; cam < 4; cam++) model.expected[cam].delete();
    end
  endtask

  // Compare the status outputs with the model; call only while quiet
  task automatic check_status(string where);
    int ceiling;
    int floor;
    note($sformatf("checking status outputs %s", where));
    for (int cam = 0; cam < 4; cam++) begin
      if (orphan_count[cam] != model.orphan[cam])
        model.fail($sformatf("%s: camera %0d pulsed sts_orphan %0d times, expected %0d", where, cam, orphan_count[cam], model.orphan[cam]));
      if (drop_count[cam] != model.drop[cam])
        model.fail($sformatf("%s: camera %0d pulsed sts_drop %0d times, expected %0d", where, cam, drop_count[cam], model.drop[cam]));
    end
    if (tuple_count != model.tuples_seen)
      model.fail($sformatf("%s: sts_tuple pulsed %0d times for %0d tuples", where, tuple_count, model.tuples_seen));
    if (int'(sts_free_slots) != SLOTS - model.waiting_total())
      model.fail($sformatf("%s: sts_free_slots reads %0d, expected %0d", where, sts_free_slots, SLOTS - model.waiting_total()));

    // The core counts from the SRAM write of word 255 to the top's output register
    if (u_monitor.tuples_since_clear == 0) begin
      if (sts_latency_max != 8'd0) model.fail($sformatf("%s: sts_latency_max is %0d with no tuple", where, sts_latency_max));
    end else begin
      ceiling = u_monitor.latency_all_max + 2;
      floor = u_monitor.latency_all_max - 60;
      if (ceiling > 255) ceiling = 255;
      if (floor > 255) floor = 255;
      if (floor < 1) floor = 1;
      if (int'(sts_latency_max) < floor || int'(sts_latency_max) > ceiling)
        model.fail($sformatf("%s: sts_latency_max is %0d, the outputs give %0d to %0d", where, sts_latency_max, floor, ceiling));
    end
  endtask

  // Free the waiting rows, then let every camera fill its quota of 10 slots. A quota counter
  // that is one slot off refuses the first row or the tenth.
  task automatic probe_quotas();
    bit [3:0] waiting;
    for (int cam = 0; cam < 4; cam++) waiting[cam] = model.waiting[cam][0].size() + model.waiting[cam][1].size() != 0;
    if (waiting != 4'd0) begin
      note($sformatf("lane resets %b free the waiting rows", waiting));
      for (int cam = 0; cam < 4; cam++) if (waiting[cam]) set_lane_reset(cam);
      repeat (20) @(posedge core_clk);
      for (int cam = 0; cam < 4; cam++) if (waiting[cam]) clear_lane_reset(cam);
    end

    note("every camera fills its quota, four requests a cycle, and rule 4 frees the ten rows");
    arm_cameras(4'b1111);
    for (int cam = 0; cam < 4; cam++) begin
      for (int row = 1100; row < 1107; row++) queue_row(cam, 1, row);
      for (int row = 1000; row < 1003; row++) queue_row(cam, 0, row);
    end
    wait_quiet();
    check_status("after the quota fill");
  endtask

  // Tests

  // rst_n in mid-tuple and lane resets in mid-row
  task automatic run_resets();
    realtime give_up;

    note("four cameras stream tuples, trailing rows two behind");
    for (int cam = 0; cam < 4; cam++) queue_stream(cam, 0, 6, 2, cam != 1);
    give_up = $realtime + 1.0e6;
    while (!(u_monitor.in_tuple && u_monitor.current.cam == 3 && u_monitor.index >= 640) && $realtime < give_up)
      @(posedge core_clk);
    if ($realtime >= give_up) model.fail("no tuple of camera 3 to reset in");

    note("rst_n low halfway through a tuple of camera 3, with rows open on every lane");
    core_reset(4);
    note("every lane sends a header in the first cycle after rst_n rises");
    for (int cam = 0; cam < 4; cam++) queue_stream(cam, 100, 3, 1, cam[0] == 0);
    wait_quiet();
    check_status("after rst_n");

    note("rows wait on every camera while each lane reset lands in mid-row");
    for (int cam = 0; cam < 4; cam++) queue_stream(cam, 200, 5, 3, cam != 2);
    for (int lane = 0; lane < 4; lane++) begin
      wait_row_middle(lane, 2);
      note($sformatf("lane reset %0d with %0d long and %0d short rows waiting", lane, model.waiting[lane][1].size(),
                     model.waiting[lane][0].size()));
      set_lane_reset(lane);
      repeat (12) @(posedge core_clk);
      queue_stream(lane, 300 + 20 * lane, 2, 1, 1);
      clear_lane_reset(lane);
      note($sformatf("lane %0d sends a header in the first cycle after its reset", lane));
    end
    wait_quiet();
    check_status("after the lane resets");

    // Reset with camera 2 on the held outputs
    note("camera 2 sends the last tuple, then rst_n while the outputs are idle");
    queue_row(2, 1, 400);
    queue_row(2, 0, 400);
    wait_quiet();
    core_reset(4);
    repeat (20) @(posedge core_clk);
    check_status("after rst_n while idle");
    probe_quotas();
  endtask

  // Partner rows 2^k rows newer
  function automatic int age_bit(int step);
    return ((step + 1) % 8 + 2 * (step / 8)) % 10;
  endfunction

  // Step n orphans the partner head and meets the next partner, 2^k rows newer, at list
  // position n + 1 mod 8. The next partner row then orphans the commit.
  task automatic ages_stream(int cam);
    bit partner_long;
    int commit_row;
    int partner_row;

    // cameras 0 and 2 keep long rows waiting, cameras 1 and 3 short rows
    partner_long = cam[0] == 0;
    commit_row = 300 + 500 * cam;
    partner_row = commit_row + (1 << age_bit(0));
    queue_row(cam, partner_long, commit_row - 1);
    queue_row(cam, partner_long, partner_row);
    for (int step = 0; step < 40; step++) begin
      queue_row(cam, !partner_long, commit_row);
      commit_row = partner_row + 1;
      partner_row = commit_row + (1 << age_bit(step + 1));
      queue_row(cam, partner_long, partner_row);
    end
  endtask

  task automatic run_ages();
    note("each commit meets a partner row 2^k rows newer, k = 0 to 9, at every list position");
    for (int cam = 0; cam < 4; cam++) ages_stream(cam);
    wait_quiet(8.0e6);
    check_status("after the age comparisons");
    probe_quotas();
  endtask

  // Workload: the chip bench's own, all four cameras at once, each trailing exposure six rows
  // behind its lead, so that slot requests meet in one cycle and tuples queue four deep. Its
  // activity gives the partition's power.
  task automatic run_workload();
    int tuples;
    tuples = 20;
    note($sformatf("%0d tuples a camera, all four cameras at once", tuples));
    for (int cam = 0; cam < 4; cam++) queue_stream(cam, 0, tuples, 6, 1);
    for (int cam = 0; cam < 4; cam++) begin
      wait_camera_idle(cam);
      note($sformatf("camera %0d has sent its rows, %0d tuples out so far", cam, model.tuples_seen));
    end
    wait_quiet();
    check_status("after the workload");
    for (int cam = 0; cam < 4; cam++)
      if (drop_count[cam] != 0) model.fail($sformatf("camera %0d dropped %0d rows of the workload", cam, drop_count[cam]));
    if (model.tuples_seen != 4 * tuples) model.fail($sformatf("%0d tuples sent, expected %0d", model.tuples_seen, 4 * tuples));
  endtask

  // Lane resets of nine waiting rows
  task automatic lane_reset_lists(int cam);
    for (int fill = 0; fill < 3; fill++) begin
      bit lead_long;
      lead_long = fill != 1;
      for (int row = 100; row < 107; row++) queue_row(cam, lead_long, row);
      for (int row = 10; row < 12; row++) queue_row(cam, !lead_long, row);
      wait_camera_idle(cam);
      repeat (20) @(posedge core_clk);
      note($sformatf("lane reset %0d frees nine waiting rows without an orphan pulse", cam));
      pulse_lane_reset(cam);
    end
  endtask

  // Lane reset in the cycle after a close
  task automatic lane_reset_after_close(int cam);
    queue_row(cam, 1, 50);
    wait_camera_idle(cam);
    repeat (20) @(posedge core_clk);
    withhold[cam] = 1'b1;
    queue_row(cam, 0, 50);
    wait_close(cam);
    withhold[cam] = 1'b0;
    pulse_lane_reset_now(cam);
    note($sformatf("lane reset %0d came in the cycle after short row 50 closed, long row 50 waiting", cam));
    wait_camera_idle(cam);
    queue_stream(cam, 60, 2, 1, 1);
    wait_camera_idle(cam);
  endtask

  // Lane resets 1 to 8 cycles after a close. Two tuples come between, so the try's entry in
  // the long list last held a paired row.
  task automatic lane_reset_sweep(int cam);
    for (int attempt = 0; attempt < 8; attempt++) begin
      int delay;
      delay = (attempt + 2 * cam) % 8;
      queue_stream(cam, 500 + 4 * attempt, 2, 0, 1);
      wait_camera_idle(cam);
      repeat (20) @(posedge core_clk);
      withhold[cam] = 1'b1;
      queue_row(cam, 1, 502 + 4 * attempt);
      wait_close(cam);
      withhold[cam] = 1'b0;
      repeat (delay) @(posedge core_clk);
      pulse_lane_reset_now(cam);
      note($sformatf("lane reset %0d came %0d cycles after a close", cam, delay + 1));
      wait_camera_idle(cam);
    end
  endtask

  task automatic run_lane_resets();
    note("each camera: three rounds of nine waiting rows, each freed by a lane reset");
    fork
      lane_reset_lists(0);
      lane_reset_lists(1);
      lane_reset_lists(2);
      lane_reset_lists(3);
    join
    wait_quiet();
    check_status("after the lane resets of waiting rows");

    note("each camera: lane reset in the cycle after a row that completes a tuple closes");
    fork
      lane_reset_after_close(0);
      lane_reset_after_close(1);
      lane_reset_after_close(2);
      lane_reset_after_close(3);
    join
    wait_quiet();
    check_status("after the lane resets behind a close");

    note("each camera: lane resets 1 to 8 cycles after a close, between tuples");
    fork
      lane_reset_sweep(0);
      lane_reset_sweep(1);
      lane_reset_sweep(2);
      lane_reset_sweep(3);
    join
    wait_quiet();
    check_status("after the lane reset sweep");
    probe_quotas();
  endtask

  // Rule 4 after two tuples, eight rounds
  task automatic quota_stream(int cam);
    bit closing_long;

    // cameras 1 and 3 fill their quota on a long row, cameras 0 and 2 on a short row
    closing_long = cam[0] == 1;
    for (int round = 0; round < 8; round++) begin
      queue_stream(cam, 500 + 2 * round, 2, 0, closing_long);
      for (int row = 100; row < 107; row++) queue_row(cam, !closing_long, row);
      for (int row = 10; row < 13; row++) queue_row(cam, closing_long, row);
    end
  endtask

  task automatic run_quota();
    note("eight rounds a camera of two tuples, then seven and three rows that fill the quota");
    for (int cam = 0; cam < 4; cam++) quota_stream(cam);
    for (int cam = 0; cam < 4; cam++) begin
      wait_camera_idle(cam);
      note($sformatf("camera %0d has sent its rows, %0d orphans", cam, orphan_count[cam]));
    end
    wait_quiet();
    check_status("after the quota rounds");
  endtask

  // Tuples formed four in a cycle
  int next_long[4];

  // Let every tuple leave before the short rows start. They then take four neighbouring slots,
  // which lie in four SRAMs, so no lane's last write waits for another's and the tuples form together.
  task automatic form_tuples(bit [3:0] cameras);
    arm_cameras(cameras);
    for (int cam = 0; cam < 4; cam++) if (cameras[cam]) queue_row(cam, 1, next_long[cam] + 1);
    wait_quiet();

    arm_cameras(cameras);
    for (int cam = 0; cam < 4; cam++) begin
      if (cameras[cam]) begin
        queue_row(cam, 0, next_long[cam]);
        next_long[cam]++;
      end
    end
    wait_all_idle();
  endtask

  task automatic run_release_order();
    next_long = '{default: 0};
    note("every camera keeps long row 0 waiting");
    arm_cameras(4'b1111);
    for (int cam = 0; cam < 4; cam++) queue_row(cam, 1, 0);
    wait_all_idle();

    for (int block = 0; block < 4; block++) begin
      note($sformatf("block %0d: five times, the short rows of all cameras close in one cycle", block));
      repeat (5) form_tuples(4'b1111);
      if (block < 3) begin
        note("camera 0 alone forms a tuple, which moves the queue tail by one");
        form_tuples(4'b0001);
      end
    end
    wait_quiet();
    check_status("after the release order");

    note("camera 3 alone sends ten tuples through the queue");
    queue_stream(3, 700, 10, 1, 0);
    wait_quiet();
    check_status("after camera 3's tuples");
    probe_quotas();
  endtask

  // Slot requests of one to four lanes in a cycle
  task automatic run_grants();
    bit [3:0] rounds[7];
    int count[4];
    count = '{default: 0};
    rounds = '{4'b0001, 4'b0110, 4'b1001, 4'b1110, 4'b1111, 4'b0101, 4'b1010};

    foreach (rounds[index]) begin
      note($sformatf("lanes %b request a slot in one cycle", rounds[index]));
      arm_cameras(rounds[index]);
      for (int cam = 0; cam < 4; cam++) begin
        if (rounds[index][cam]) begin
          queue_row(cam, 1, count[cam]);
          count[cam]++;
        end
      end
      wait_all_idle();
    end

    note("the short rows pair every long row, and the tuples free their slots");
    for (int cam = 0; cam < 4; cam++)
      for (int row = 0; row < count[cam]; row++) queue_row(cam, 0, row);
    wait_quiet();
    check_status("after the grants");
    probe_quotas();
  endtask

  // Four requests in a cycle with scattered free slots. Every waiting row pairs in the end, so a
  // row written into a slot that another row holds shows in the output.
  task automatic run_scattered_slots();
    int shorts[4];
    shorts = '{5, 5, 4, 4};

    note("short rows from 1000 wait in slots 0 to 17, five of cameras 0 and 1 and four of cameras 2 and 3");
    for (int round = 0; round < 5; round++) begin
      bit [3:0] cameras;
      cameras = round < 4 ? 4'b1111 : 4'b0011;
      arm_cameras(cameras);
      for (int cam = 0; cam < 4; cam++) if (cameras[cam]) queue_row(cam, 0, 1000 + round);
      wait_all_idle();
    end

    note("long row 100 of cameras 0, 2 and 3 takes slots 18 to 20, long row 101 of each camera slots 21 to 24");
    arm_cameras(4'b1101);
    for (int cam = 0; cam < 4; cam++) if (cam != 1) queue_row(cam, 1, 100);
    wait_all_idle();
    arm_cameras(4'b1111);
    for (int cam = 0; cam < 4; cam++) queue_row(cam, 1, 101);
    wait_all_idle();

    note("short row 100 of cameras 0, 2 and 3 takes slots 25 to 27 and pairs, and the tuples free slots 18 to 20 and 25 to 27");
    arm_cameras(4'b1101);
    for (int cam = 0; cam < 4; cam++) if (cam != 1) queue_row(cam, 0, 100);
    wait_quiet();
    check_status("with slots 18 to 20 free between held slots");

    note("four requests in one cycle, which must take slots 18, 19, 20 and 25");
    arm_cameras(4'b1111);
    for (int cam = 0; cam < 4; cam++) queue_row(cam, 1, 102);
    wait_all_idle();

    note("every waiting row pairs");
    for (int cam = 0; cam < 4; cam++) begin
      for (int row = 1000; row < 1000 + shorts[cam]; row++) queue_row(cam, 1, row);
      queue_row(cam, 0, 101);
      queue_row(cam, 0, 102);
    end
    wait_quiet();
    check_status("after the scattered grants");
    probe_quotas();
  endtask

  // Main sequence

  initial begin
    $timeformat(-9, 1, " ns", 12);
    rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 4'd0;
    withhold = 4'd0;
    cfg_lane_reset = 4'd0;
    cfg_frame_rows = 12'h800;
    cfg_latency_clear = 0;
    reset_seen = 0;
    watchdog_ns = 8.0e6;
    clear_counts();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d", test_name, seed));

    // Hold rst_n high first, so that every asynchronous reset sees a falling edge, and keep the
    // design's assertions off until reset, because the registers start at random values
    $assertoff;
    #100;
    core_reset(20);
    $asserton;
    #200;

    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "ages": run_ages();
      "lane_resets": run_lane_resets();
      "quota": run_quota();
      "release_order": run_release_order();
      "grants": run_grants();
      "scattered_slots": run_scattered_slots();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase

    if (u_monitor.idle_cycles != 0) model.fail($sformatf("%0d idle output cycles while a tuple was queued", u_monitor.idle_cycles));
    note($sformatf("%0d tuples checked, %0d errors", model.tuples_seen, model.errors));
    finish_run();
  end

endmodule
