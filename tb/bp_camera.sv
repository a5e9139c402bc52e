// Camera row source
`timescale 1ns / 1ps

module bp_camera #(
  parameter int LANE = 0,
  parameter realtime PHASE_NS = 0.0
) (
  input logic core_clk,
  output logic pclk,
  output logic [11:0] data
);
  import bp_tb_pkg::*;

  int edges_after_arm;
  bit first_word;

  // Free-running pixel clock, data changes on the falling edge. A test may delay
  // the start once, at time 0, to line up the lanes in one core cycle, and may
  // change the period between rows.
  initial begin
    pclk = 0;
    #(PHASE_NS);
    if (camera_delay_ns[LANE] > 0.0) #(camera_delay_ns[LANE]);
    forever #(camera_period_ns[LANE] / 2) pclk = ~pclk;
  end

  always @(posedge pclk) begin
    if (camera_armed[LANE] && $realtime > camera_arm_time[LANE]) edges_after_arm++;
  end

  function automatic logic [11:0] blank_word();
    logic [11:0] word;
    word = 12'($urandom);
    case ($urandom % 4)
      0: word = 12'h000;
      1: word = 12'hFFF;
      default: ;
    endcase
    if (word == 12'h200 || word == 12'h300) word = 12'h201;
    return word;
  endfunction

  // Wait for the next word, on the pixel clock or, while the lane runs on core_clk in test mode, on core_clk
  task automatic next_word();
    if (camera_core_rate[LANE]) @(negedge core_clk);
    else @(negedge pclk);
  endtask

  // Drive one word; the first word of a row goes out on the falling edge already waited for
  task automatic emit(logic [11:0] word);
    if (first_word) first_word = 0;
    else next_word();
    data = word;
    camera_word[LANE]++;
  endtask

  task automatic send_row(row_t row);
    bit [15:0] crc;
    bit [31:0] state;
    logic [11:0] header;
    logic [11:0] crc_high;
    logic [11:0] crc_low;
    int count;
    realtime sampled;
    logic [11:0] decoy[4];

    camera_busy[LANE] = 1;
    camera_word[LANE] = 0;
    first_word = 1;
    crc = 16'hFFFF;
    state = row.seed;

    // start code and header
    emit(12'hFFF);
    model.row_begin(row, $realtime + camera_period_ns[LANE] / 2);
    emit(12'h000);
    emit(12'h000);
    emit(12'h200);
    header = {row.long_exp, row.row[10:0]};
    emit(header);
    crc = crc_word(crc, header);

    // pixels
    case (row.kind)
      ROW_SHORT: count = PIXELS - 5;
      ROW_LONG: count = PIXELS + 3;
      ROW_CUT: count = 640;
      ROW_STUB: count = 0;
      default: count = PIXELS;
    endcase
    for (int index = 0; index < count; index++) begin
      logic [11:0] pixel;
      if (camera_abort[LANE]) begin
        camera_abort[LANE] = 0;
        camera_busy[LANE] = 0;
        return;
      end
      state = advance(state);
      pixel = pixel_of(state);
      emit(pixel);
      crc = crc_word(crc, pixel);
    end

    // a header alone, closed by the next start code after some blanking
    if (row.kind == ROW_STUB) begin
      for (int index = 0; index < row.blank; index++) emit(blank_word());
      model.row_end(LANE, $realtime + camera_period_ns[LANE] / 2);
      camera_busy[LANE] = 0;
      return;
    end

    // a start code follows at once and closes the row
    if (row.kind == ROW_CUT) begin
      model.row_end(LANE, $realtime + camera_period_ns[LANE] / 2);
      camera_busy[LANE] = 0;
      return;
    end

    // CRC words
    crc_high = {4'h1, crc[15:8]};
    crc_low = {4'h1, crc[7:0]};
    if (row.kind == ROW_BAD_CRC) crc_low[3] = !crc_low[3];
    if (row.kind == ROW_BAD_MARKER_HIGH) crc_high[11:8] = 4'h3;
    if (row.kind == ROW_BAD_MARKER_LOW) crc_low[11:8] = 4'h0;
    emit(crc_high);
    emit(crc_low);

    // end code, unless lost
    if (row.kind != ROW_NO_END && row.kind != ROW_NO_END_RESTART) begin
      emit(12'hFFF);
      emit(12'h000);
      emit(12'h000);
      emit(12'h300);
    end
    sampled = $realtime + camera_period_ns[LANE] / 2;
    model.row_end(LANE, sampled);

    // blanking, which may open with a near miss of a sync code; never after a lost end code,
    // where a decoy could complete it
    if (row.kind != ROW_NO_END && row.kind != ROW_NO_END_RESTART && row.blank >= 8 && $urandom_range(1, 0) == 1) begin
      case ($urandom_range(4, 0))
        0: decoy = '{12'h123, 12'h000, 12'h000, 12'h200};
        1: decoy = '{12'hFFF, 12'h000, 12'h001, 12'h200};
        2: decoy = '{12'hFFF, 12'h001, 12'h000, 12'h200};
        3: decoy = '{12'hFFF, 12'h000, 12'h000, 12'h300};
        default: decoy = '{12'hFFF, 12'h000, 12'h000, 12'h100};
      endcase
      foreach (decoy[index]) emit(decoy[index]);
      for (int index = 4; index < row.blank; index++) emit(blank_word());
    end else begin
      for (int index = 0; index < row.blank; index++) emit(blank_word());
    end
    camera_busy[LANE] = 0;
  endtask

  // Send queued rows, blanking in between; an armed row waits for the fourth edge after the arm time
  initial begin
    data = 12'h000;
    edges_after_arm = 0;
    forever begin
      next_word();
      if (camera_queue[LANE].size() != 0 && (!camera_armed[LANE] || edges_after_arm >= 3)) begin
        row_t row;
        row = camera_queue[LANE].pop_front();
        camera_armed[LANE] = 0;
        edges_after_arm = 0;
        first_word = 1;
        send_row(row);
      end else begin
        data = blank_word();
      end
    end
  end

endmodule
