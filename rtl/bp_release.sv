// Release engine

module bp_release (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             tq_valid,
  input  logic [5:0]       tq_long_slot,
  input  logic [5:0]       tq_short_slot,
  input  logic [1:0]       tq_cam,
  output logic             tq_pop,

  output logic [1:0]       free_valid,
  output logic [1:0][5:0]  free_slot,

  output logic [1:0]       rd_valid,
  output logic [1:0][9:0]  rd_bank,
  output logic [1:0][9:0]  rd_addr,
  input  logic [1:0]       rd_grant,
  input  logic [1:0]       ret_valid,
  input  logic [1:0][63:0] ret_data,

  input  logic [3:0]       commit_valid,
  input  logic [3:0]       commit_ok,
  input  logic [3:0][5:0]  commit_slot,
  input  logic             latency_clear,

  output logic             pair_valid,
  output logic             pair_row_start,
  output logic [23:0]      pair_data,
  output logic [1:0]       pair_cam,
  output logic             parity_error,
  output logic [7:0]       latency_max
);

  localparam int PREFETCH = 4;

  logic [1:0]       active;
  logic [1:0]       word_ready;
  logic [1:0][63:0] word_now;
  logic [1:0][11:0] pixel_now;
  logic [1:0]       word_error;
  logic             fire;
  logic             word_done;
  logic [2:0]       pixel;
  logic [7:0]       out_word;
  logic [1:0]       cam_current;
  logic [1:0]       cam_next;
  logic [1:0][5:0]  stream_slot;

  // Take the next tuple once both streams have issued every read
  assign tq_pop = tq_valid & ~active[0] & ~active[1];

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream

    logic [5:0]  tuple_slot;
    logic [9:0]  tuple_bank;
    logic [1:0]  tuple_row;
    logic [5:0]  slot;
    logic [9:0]  bank;
    logic [1:0]  slot_row;
    logic [7:0]  next_word;
    logic [2:0]  count;
    logic        load;
    logic [9:0]  load_bank;
    logic [1:0]  load_row;
    logic [5:0]  load_slot;
    logic [7:0]  load_word;
    logic        req_last;
    logic [5:0]  req_slot;

    logic [63:0] buffer [PREFETCH];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  level;

    assign stream_slot[stream] = slot;

    // Split the slot into bank and row
    assign tuple_slot = (stream == 0) ? tq_long_slot : tq_short_slot;
    assign tuple_bank = 10'd1 << (tuple_slot % 6'd10);
    assign tuple_row = 2'(tuple_slot / 6'd10);

    // Issue a read when the prefetch has room. The request register stays empty for a
    // cycle after each grant, so two streams in one SRAM alternate and the short row's
    // first word comes only one cycle after the long row's.
    assign load = ~rd_valid[stream] & (count != 3'(PREFETCH)) & (active[stream] | tq_pop);
    assign load_bank = tq_pop ? tuple_bank : bank;
    assign load_row = tq_pop ? tuple_row : slot_row;
    assign load_slot = tq_pop ? tuple_slot : slot;
    assign load_word = tq_pop ? 8'd0 : next_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active[stream] <= 1'b0;
        slot <= 6'd0;
        bank <= 10'd0;
        slot_row <= 2'd0;
        next_word <= 8'd0;
      end else begin
        if (tq_pop) begin
          active[stream] <= 1'b1;
          slot <= tuple_slot;
          bank <= tuple_bank;
          slot_row <= tuple_row;
          next_word <= 8'd0;
        end
        if (load) begin
          next_word <= load_word + 8'd1;
          if (load_word == 8'd255) begin
            active[stream] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_valid[stream] <= 1'b0;
        rd_bank[stream] <= 10'd0;
        rd_addr[stream] <= 10'd0;
        req_last <= 1'b0;
        req_slot <= 6'd0;
      end else if (load) begin
        rd_valid[stream] <= 1'b1;
        rd_bank[stream] <= load_bank;
        rd_addr[stream] <= {load_row, load_word};
        req_last <= (load_word == 8'd255);
        req_slot <= load_slot;
      end else if (rd_grant[stream]) begin
        rd_valid[stream] <= 1'b0;
      end
    end

    // Free the slot when its last word is read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        free_valid[stream] <= 1'b0;
        free_slot[stream] <= 6'd0;
      end else begin
        free_valid[stream] <= rd_grant[stream] & req_last;
        if (rd_grant[stream] && req_last) begin
          free_slot[stream] <= req_slot;
        end
      end
    end

    // Count reads issued and words not yet unpacked
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 3'd0;
      end else begin
        count <= count + 3'(load) - 3'(word_done);
      end
    end

    // Keep returned words in the prefetch buffer
    always_ff @(posedge clk) begin
      if (ret_valid[stream]) begin
        buffer[write_pointer] <= ret_data[stream];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        level <= 3'd0;
      end else begin
        if (ret_valid[stream]) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (word_done) begin
          read_pointer <= read_pointer + 2'd1;
        end
        level <= level + 3'(ret_valid[stream]) - 3'(word_done);
      end
    end

    // Bypass the buffer while it is empty
    assign word_ready[stream] = (level != 3'd0) | ret_valid[stream];
    assign word_now[stream] = (level != 3'd0) ? buffer[read_pointer] : ret_data[stream];

    always_comb begin
      case (pixel)
        3'd1: pixel_now[stream] = word_now[stream][23:12];
        3'd2: pixel_now[stream] = word_now[stream][35:24];
        3'd3: pixel_now[stream] = word_now[stream][47:36];
        3'd4: pixel_now[stream] = word_now[stream][59:48];
        default: pixel_now[stream] = word_now[stream][11:0];
      endcase
    end

    // Check the four parity groups of each returned word
    always_comb begin
      word_error[stream] = 1'b0;
      for (int group = 0; group < 4; group++) begin
        word_error[stream] = word_error[stream] | ((^ret_data[stream][15*group +: 15]) ^ ret_data[stream][60 + group]);
      end
    end

  end

  // Unpack one pair a cycle
  assign fire = word_ready[0] & word_ready[1];
  assign word_done = fire & (pixel == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= 3'd0;
      out_word <= 8'd0;
      cam_current <= 2'd0;
      cam_next <= 2'd0;
    end else begin
      if (fire) begin
        pixel <= (pixel == 3'd4) ? 3'd0 : pixel + 3'd1;
      end
      if (word_done) begin
        out_word <= out_word + 8'd1;
      end
      if (tq_pop) begin
        cam_next <= tq_cam;
      end
      if (pair_row_start) begin
        cam_current <= cam_next;
      end
    end
  end

  assign pair_valid = fire;
  assign pair_row_start = fire & (pixel == 3'd0) & (out_word == 8'd0);
  assign pair_data = {pixel_now[1], pixel_now[0]};
  assign pair_cam = pair_row_start ? cam_next : cam_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= |(ret_valid & word_error);
    end
  end

  // Age each lane's last good row since the edge that wrote its last word
  logic [3:0][7:0] lane_age;
  logic [3:0][5:0] lane_slot;
  logic [5:0]      pop_slot;
  logic [7:0]      pop_age;
  logic            pop_match;
  logic            popped;
  logic [7:0]      tuple_age;
  logic [8:0]      measured;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_age[lane] <= 8'd255;
        lane_slot[lane] <= 6'd63;
      end else if (commit_valid[lane] && commit_ok[lane]) begin
        lane_age[lane] <= 8'd0;
        lane_slot[lane] <= commit_slot[lane];
      end else if (lane_age[lane] != 8'd255) begin
        lane_age[lane] <= lane_age[lane] + 8'd1;
      end
    end
  end

  // Start the tuple's count from the commit that completed it, one cycle after the pop
  // from the slots and camera kept at the pop. That commit is the camera's latest good
  // one unless the camera has committed a newer row since, which takes more than 255
  // cycles, so a tuple whose slots do not match counts as saturated.
  assign pop_slot = lane_slot[cam_next];
  assign pop_age = lane_age[cam_next];
  assign pop_match = (pop_slot == stream_slot[0]) | (pop_slot == stream_slot[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped <= 1'b0;
      tuple_age <= 8'd255;
    end else begin
      popped <= tq_pop;
      if (popped) begin
        tuple_age <= (pop_match && pop_age != 8'd255) ? pop_age + 8'd1 : 8'd255;
      end else if (tuple_age != 8'd255) begin
        tuple_age <= tuple_age + 8'd1;
      end
    end
  end

  // Add the bp_core and top output registers, then keep the largest
  assign measured = 9'(tuple_age) + 9'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max <= 8'd0;
    end else if (pair_row_start) begin
      if (measured > 9'd255) begin
        latency_max <= 8'd255;
      end else if (latency_clear || measured[7:0] > latency_max) begin
        latency_max <= measured[7:0];
      end
    end else if (latency_clear) begin
      latency_max <= 8'd0;
    end
  end

  // Check the prefetch bounds and the free rule of the slot manager
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Start the checks only after a reset, since a simulation may begin from random register values
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && reset_seen) begin
      assert (pixel <= 3'd4);
      assert (g_stream[0].count <= 3'(PREFETCH) && g_stream[1].count <= 3'(PREFETCH));
      assert (g_stream[0].level <= g_stream[0].count && g_stream[1].level <= g_stream[1].count);
      assert (!(free_valid[0] && free_valid[1] && free_slot[0] == free_slot[1]));
    end
  end
`endif

endmodule
