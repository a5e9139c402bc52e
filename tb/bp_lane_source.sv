// Lane entry source
`timescale 1ns / 1ps

module bp_lane_source #(
  parameter int LANE = 0
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        lane_reset,
  input  logic        withhold_verdict,
  output logic        valid,
  output logic        head,
  output logic [63:0] data,
  output logic        last,
  output logic        ok
);
  import bp_tb_pkg::*;

  // One entry every ten core_clk cycles, a lane's average rate
  localparam int ENTRY_CYCLES = 10;

  // A good row's close entry follows word 254 after its CRC and end code words
  localparam int CLOSE_CYCLES = 14;

  function automatic void idle();
    valid = 1'b0;
    head = 1'b0;
    last = 1'b0;
    ok = 1'b0;
    data = 64'd0;
  endfunction

  function automatic bit stopped();
    return !rst_n || lane_reset;
  endfunction

  // Pack five pixels and four parity bits
  function automatic logic [63:0] pack(inout bit [31:0] state);
    logic [63:0] word;
    word = 64'd0;
    for (int j = 0; j < 5; j++) begin
      state = advance(state);
      word[12*j +: 12] = pixel_of(state);
    end
    for (int group = 0; group < 4; group++) word[60 + group] = ^word[15*group +: 15];
    return word;
  endfunction

  // Idle, leaving early on a reset
  task automatic pause(int cycles);
    for (int step = 0; step < cycles; step++) begin
      @(posedge core_clk);
      #1;
      idle();
      if (stopped()) return;
    end
  endtask

  function automatic void put(bit is_head, bit is_last, bit is_ok, logic [63:0] word);
    valid = 1'b1;
    head = is_head;
    last = is_last;
    ok = is_ok;
    data = word;
    camera_word[LANE]++;
  endfunction

  // Send the header now, words 0 to 254, then word 255 with the verdict
  task automatic send_row(row_t row);
    bit [31:0] state;
    int words;

    camera_busy[LANE] = 1;
    camera_word[LANE] = 0;
    state = row.seed;
    case (row.kind)
      ROW_CUT: words = 128;
      ROW_STUB: words = 0;
      default: words = 255;
    endcase

    put(1'b1, 1'b0, 1'b0, {52'd0, row.long_exp, row.row[10:0]});
    model.row_begin(row, $realtime);

    for (int index = 0; index < words && !stopped(); index++) begin
      pause(ENTRY_CYCLES);
      if (!stopped()) put(1'b0, 1'b0, 1'b0, pack(state));
    end
    if (!stopped()) begin
      pause(words == 255 ? CLOSE_CYCLES : ENTRY_CYCLES);
      if (!stopped()) begin
        put(1'b0, 1'b1, row.kind == ROW_GOOD, pack(state));

        // A test that resets the lane right after the close tells the model itself
        if (!withhold_verdict) model.row_end(LANE, $realtime);
      end
    end

    pause(1 + row.blank);
    camera_busy[LANE] = 0;
  endtask

  // Send queued rows, an armed row not before its arm time
  initial begin
    idle();
    forever begin
      @(posedge core_clk);
      #1;
      idle();
      if (rst_n && !lane_reset && camera_queue[LANE].size() != 0
          && (!camera_armed[LANE] || $realtime >= camera_arm_time[LANE])) begin
        row_t row;
        row = camera_queue[LANE].pop_front();
        camera_armed[LANE] = 0;
        send_row(row);
      end
    end
  end

endmodule
