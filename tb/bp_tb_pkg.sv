// Testbench types and pairing model
`timescale 1ns / 1ps

package bp_tb_pkg;

  localparam int PIXELS = 1280;
  localparam int SLOTS = 40;
  localparam int QUOTA = 10;
  localparam int LIST_LIMIT = 7;
  localparam realtime CORE_NS = 10.0;
  localparam realtime PCLK_NS = 20.0;

  // A tuple counts as queued this long after the last end-code word of its second row,
  // which covers the lane verdict, the FIFO crossing and the commit.
  localparam realtime QUEUE_MARGIN_NS = 400.0;

  // Lanes differ in pipeline phase, so formation order is judged only beyond this gap.
  localparam realtime ORDER_MARGIN_NS = 200.0;

  typedef enum int {
    ROW_GOOD,
    ROW_SHORT,
    ROW_LONG,
    ROW_NO_END,
    ROW_NO_END_RESTART,
    ROW_CUT,
    ROW_BAD_CRC,
    ROW_BAD_MARKER_HIGH,
    ROW_BAD_MARKER_LOW,
    ROW_BAD_HEADER,
    ROW_STUB
  } row_kind_t;

  typedef struct {
    int id;
    int cam;
    bit long_exp;
    int row;
    row_kind_t kind;
    int blank;
    bit [31:0] seed;
  } row_t;

  typedef struct {
    int cam;
    int long_row;
    int short_row;
    bit [31:0] long_seed;
    bit [31:0] short_seed;
    realtime ready;
  } tuple_t;

  // Camera control, shared by the sequencer and the camera models
  row_t camera_queue[4][$];
  bit camera_armed[4] = '{default: 0};
  realtime camera_arm_time[4] = '{default: 0.0};
  bit camera_abort[4] = '{default: 0};
  bit camera_busy[4] = '{default: 0};
  int camera_word[4] = '{default: 0};
  realtime camera_delay_ns[4] = '{default: 0.0};
  bit camera_core_rate[4] = '{default: 0};
  realtime camera_period_ns[4] = '{default: PCLK_NS};
  int next_row_id = 0;

  // Pixel source
  function automatic bit [31:0] advance(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit [11:0] pixel_of(bit [31:0] state);
    return 12'(1 + (state % 4094));
  endfunction

  function automatic bit [31:0] seed_of(int id);
    bit [31:0] seed;
    seed = (32'(id) + 1) * 32'h9E3779B9 ^ 32'h5BD1E995;
    if (seed == 0) seed = 1;
    return seed;
  endfunction

  // CRC-16, polynomial 1021, twelve bits a word, most significant first
  function automatic bit [15:0] crc_word(bit [15:0] crc, bit [11:0] word);
    for (int bit_index = 11; bit_index >= 0; bit_index--) begin
      bit feedback;
      feedback = crc[15] ^ word[bit_index];
      crc = crc << 1;
      if (feedback) crc ^= 16'h1021;
    end
    return crc;
  endfunction

  function automatic string exposure_name(bit long_exp);
    return long_exp ? "L" : "S";
  endfunction

  class Model;
    int errors;
    int frame_rows;
    bit core_in_reset;

    row_t waiting[4][2][$];
    tuple_t expected[4][$];
    int tuples_held[4];
    bit open_valid[4];
    bit open_slot[4];
    row_t open_row[4];
    bit lane_held[4];
    realtime accept_after[4];

    int good[4];
    int bad[4];
    int drop[4];
    int orphan[4];
    int good_slack[4];
    int bad_slack[4];
    int orphan_slack[4];
    int tuples_formed;
    int tuples_seen;

    function new();
      errors = 0;
      clear_all();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 30) $display("%t ERROR %s", $realtime, text);
    endfunction

    function void clear_all();
      frame_rows = 2048;
      for (int cam = 0; cam < 4; cam++) begin
        waiting[cam][0].delete();
        waiting[cam][1].delete();
        expected[cam].delete();
        tuples_held[cam] = 0;
        open_valid[cam] = 0;
        open_slot[cam] = 0;
        lane_held[cam] = 0;
        accept_after[cam] = 0;
        good[cam] = 0;
        bad[cam] = 0;
        drop[cam] = 0;
        orphan[cam] = 0;
        good_slack[cam] = 0;
        bad_slack[cam] = 0;
        orphan_slack[cam] = 0;
      end
      tuples_formed = 0;
      tuples_seen = 0;
    endfunction

    function int effective_rows();
      if (frame_rows >= 2 && frame_rows <= 2048) return frame_rows;
      return 2048;
    endfunction

    function bit older(int a, int b);
      int distance;
      int rows;
      rows = effective_rows();
      distance = ((b - a) % rows + rows) % rows;
      return distance >= 1 && distance <= rows / 2;
    endfunction

    function int held(int cam);
      return waiting[cam][0].size() + waiting[cam][1].size() + int'(open_slot[cam]) + 2 * tuples_held[cam];
    endfunction

    function int held_total();
      int total;
      total = 0;
      for (int cam = 0; cam < 4; cam++) total += held(cam);
      return total;
    endfunction

    function int waiting_total();
      int total;
      total = 0;
      for (int cam = 0; cam < 4; cam++) total += waiting[cam][0].size() + waiting[cam][1].size();
      return total;
    endfunction

    function bit row_good(row_t row);
      return row.kind == ROW_GOOD && row.row < effective_rows();
    endfunction

    // Reset events
    function void reset_asserted();
      clear_all();
      core_in_reset = 1;
      for (int cam = 0; cam < 4; cam++) lane_held[cam] = 1;
    endfunction

    function void reset_released(realtime now);
      core_in_reset = 0;
      for (int cam = 0; cam < 4; cam++) begin
        lane_held[cam] = 0;
        accept_after[cam] = now + 3 * PCLK_NS;
      end
    endfunction

    function void lane_reset_set(int cam);
      if (lane_held[cam]) return;
      lane_held[cam] = 1;
      if (open_valid[cam]) bad_slack[cam]++;
      open_valid[cam] = 0;
      open_slot[cam] = 0;
      waiting[cam][0].delete();
      waiting[cam][1].delete();
    endfunction

    function void lane_reset_cleared(int cam, realtime last_edge);
      if (!lane_held[cam]) return;
      lane_held[cam] = 0;
      accept_after[cam] = last_edge + 8 * CORE_NS + 3 * PCLK_NS;
    endfunction

    // Row events, stamped with the camera clock edge that samples the word
    function void row_begin(row_t row, realtime sampled);
      int cam;
      cam = row.cam;
      if (open_valid[cam]) row_end(cam, sampled);
      if (lane_held[cam] || sampled <= accept_after[cam]) return;
      open_valid[cam] = 1;
      open_slot[cam] = 0;
      open_row[cam] = row;
      if (row.row >= effective_rows()) return;
      if (held(cam) >= QUOTA || held_total() >= SLOTS) begin
        drop[cam]++;
        if (drop[cam] <= 10 || drop[cam] % 500 == 0)
          $display("%t model: camera %0d row %s%0d gets no slot (camera holds %0d, pool holds %0d, %0d refused)",
                   $realtime, cam, exposure_name(row.long_exp), row.row, held(cam), held_total(), drop[cam]);
      end else begin
        open_slot[cam] = 1;
      end
    endfunction

    function void row_end(int cam, realtime sampled);
      row_t row;
      if (!open_valid[cam]) return;
      row = open_row[cam];
      open_valid[cam] = 0;
      if (row_good(row)) begin
        good[cam]++;
        if (open_slot[cam]) commit(row, sampled);
        else good_slack[cam]++;
      end else begin
        bad[cam]++;
      end
      open_slot[cam] = 0;
    endfunction

    function void free_orphan(int cam, bit long_exp);
      row_t row;
      row = waiting[cam][long_exp].pop_front();
      orphan[cam]++;
    endfunction

    function void commit(row_t row, realtime sampled);
      int cam;
      bit own;
      bit partner;
      cam = row.cam;
      own = row.long_exp;
      partner = !row.long_exp;

      // free older partner heads
      while (waiting[cam][partner].size() != 0 && older(waiting[cam][partner][0].row, row.row)) free_orphan(cam, partner);

      // pair on an equal row number, else wait
      if (waiting[cam][partner].size() != 0 && waiting[cam][partner][0].row == row.row) begin
        row_t mate;
        tuple_t tuple;
        mate = waiting[cam][partner].pop_front();
        tuple.cam = cam;
        tuple.long_row = own ? row.row : mate.row;
        tuple.short_row = own ? mate.row : row.row;
        tuple.long_seed = own ? row.seed : mate.seed;
        tuple.short_seed = own ? mate.seed : row.seed;
        tuple.ready = sampled;
        expected[cam].push_back(tuple);
        tuples_held[cam]++;
        tuples_formed++;
      end else begin
        waiting[cam][own].push_back(row);
        if (waiting[cam][own].size() > LIST_LIMIT) free_orphan(cam, own);
      end

      // quota safeguard
      if (waiting[cam][0].size() + waiting[cam][1].size() >= QUOTA) begin
        $display("%t model: camera %0d waiting rows fill its quota, all freed", $realtime, cam);
        while (waiting[cam][0].size() != 0) free_orphan(cam, 0);
        while (waiting[cam][1].size() != 0) free_orphan(cam, 1);
      end
    endfunction

    function int queued_count();
      int total;
      total = 0;
      for (int cam = 0; cam < 4; cam++) total += expected[cam].size();
      return total;
    endfunction

    // Earliest formation time among the tuples not yet sent
    function realtime oldest_ready();
      realtime oldest;
      oldest = 1.0e18;
      for (int cam = 0; cam < 4; cam++)
        if (expected[cam].size() != 0 && expected[cam][0].ready < oldest) oldest = expected[cam][0].ready;
      return oldest;
    endfunction
  endclass

  Model model = new;

endpackage
