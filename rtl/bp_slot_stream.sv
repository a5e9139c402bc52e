// Stream lists of one camera

module bp_slot_stream (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        commit_valid,
  input  logic [5:0]  commit_slot,
  input  logic        commit_long,
  input  logic [10:0] commit_row,
  input  logic        lane_reset,
  input  logic        lane_reset_next,
  input  logic [10:0] half,
  input  logic [11:0] half_up,
  output logic        tuple_valid,
  output logic [5:0]  tuple_long_slot,
  output logic [5:0]  tuple_short_slot,
  output logic        drain_free,
  output logic [5:0]  drain_slot,
  output logic        drain_orphan
);

  // Buffer 1 holds long rows, buffer 0 short rows.
  logic [1:0][7:0][5:0]  entry_slot;
  logic [1:0][7:0][10:0] entry_row;
  logic [1:0][7:0]       tag_free;
  logic [1:0][7:0]       tag_orphan;
  logic [1:0][3:0]       drain_ptr;
  logic [1:0][3:0]       head_ptr;
  logic [1:0][3:0]       tail_ptr;

  logic        p1_valid;
  logic        p1_pairing;
  logic [5:0]  p1_slot;
  logic        p1_long;
  logic [10:0] p1_row;
  logic [2:0]  p1_head;
  logic [7:0]  p1_lead;
  logic [7:0]  p1_match;

  logic [7:0][10:0] partner_row;
  logic [7:0]       older;
  logic [7:0]       equal;
  logic [2:0]       commit_head;
  logic [3:0]       commit_live;
  logic [7:0]       commit_lead;
  logic [7:0]       commit_match;

  logic [1:0][3:0] live;
  logic [3:0]      own_live;
  logic [4:0]      live_total;
  logic [7:0]      ahead;
  logic [7:0]      orphan_run;
  logic [7:0]      pair_pick;
  logic [7:0]      pair_run;
  logic [7:0]      orphan_entry;
  logic [7:0]      pair_entry;
  logic            kill_all;
  logic [1:0][7:0] live_entry;
  logic [1:0][7:0] kill_entry;
  logic [1:0][7:0] skip_entry;
  logic [1:0][3:0] new_head;
  logic [1:0][3:0] new_tail;
  logic [1:0]      append;
  logic [1:0]      rule3;
  logic [1:0]      partner_side;
  logic [2:0]      partner_head;
  logic [7:0]      lead;
  logic [3:0]      run;
  logic            pair;
  logic [5:0]      partner_slot;
  logic            rule4;

  logic            drain_side;
  logic [1:0]      dead;
  logic [1:0]      drain_entry_free;
  logic [1:0]      drain_entry_orphan;
  logic [1:0][5:0] drain_entry_slot;
  logic            drain_any;

  // Positions from a head, modulo the buffer size
  function automatic logic [2:0] distance(input logic [2:0] from, input logic [2:0] to);
    return to - from;
  endfunction

  // P1: compare the commit against every partner entry
  for (genvar j = 0; j < 8; j++) begin : g_age
    assign partner_row[j] = commit_long ? entry_row[0][j] : entry_row[1][j];

    bp_slot_age u_age (
      .entry_row  (partner_row[j]),
      .commit_row (commit_row),
      .half       (half),
      .half_up    (half_up),
      .older      (older[j]),
      .equal      (equal[j])
    );
  end

  // Put the flags in list order from the partner head
  // Head and count may be read here because only this camera's own P2 and the
  // lane reset move them, and a lane reset in this cycle is caught in P2.
  assign commit_head = commit_long ? head_ptr[0][2:0] : head_ptr[1][2:0];
  assign commit_live = commit_long ? 4'(tail_ptr[0] - head_ptr[0]) : 4'(tail_ptr[1] - head_ptr[1]);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      commit_lead[k] = older[3'(commit_head + 3'(k))] && 4'(k) < commit_live && !lane_reset;
      commit_match[k] = equal[3'(commit_head + 3'(k))] && 4'(k) < commit_live && !lane_reset;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_pairing <= 1'b0;
      p1_slot <= '0;
      p1_long <= 1'b0;
      p1_row <= '0;
      p1_head <= '0;
      p1_lead <= '0;
      p1_match <= '0;
    end else begin
      p1_valid <= commit_valid;
      p1_pairing <= commit_valid && !lane_reset_next;
      if (commit_valid) begin
        p1_slot <= commit_slot;
        p1_long <= commit_long;
        p1_row <= commit_row;
        p1_head <= commit_head;
        p1_lead <= commit_lead;
        p1_match <= commit_match;
      end
    end
  end

  // P2: find the run of older partner heads and the pair
  assign live[0] = tail_ptr[0] - head_ptr[0];
  assign live[1] = tail_ptr[1] - head_ptr[1];
  assign partner_head = p1_head;
  assign own_live = p1_long ? live[1] : live[0];
  assign live_total = 5'(live[0]) + 5'(live[1]);
  assign lead = p1_lead;

  for (genvar k = 0; k < 8; k++) begin : g_ahead
    if (k == 0) begin : g_first
      assign ahead[k] = 1'b1;
    end else begin : g_next
      assign ahead[k] = &lead[k-1:0];
    end
  end

  // The lane reset of the P2 cycle is taken from a P1 flag (p1_pairing) that registers the
  // same level, and the partner slot is selected without it, to keep the lane reset's fanout
  // off the push into the release queue.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      orphan_run[k] = ahead[k] && lead[k];
      pair_pick[k] = ahead[k] && !lead[k] && p1_match[k];
      pair_run[k] = p1_pairing && pair_pick[k];
    end
  end

  assign pair = |pair_run;
  assign run = 4'(orphan_run[0]) + 4'(orphan_run[1]) + 4'(orphan_run[2]) + 4'(orphan_run[3])
             + 4'(orphan_run[4]) + 4'(orphan_run[5]) + 4'(orphan_run[6]) + 4'(orphan_run[7]);

  // Return the run flags to buffer positions
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      orphan_entry[j] = orphan_run[distance(partner_head, 3'(j))];
      pair_entry[j] = pair_pick[distance(partner_head, 3'(j))];
    end
    partner_slot = '0;
    for (int j = 0; j < 8; j++) begin
      if (pair_entry[j]) begin
        partner_slot = partner_slot | (p1_long ? entry_slot[0][j] : entry_slot[1][j]);
      end
    end
  end

  assign tuple_valid = pair;
  assign tuple_long_slot = p1_long ? p1_slot : partner_slot;
  assign tuple_short_slot = p1_long ? partner_slot : p1_slot;

  // Rule 4 needs no count of the run: the commit holds one of the 10 slots,
  // so the lists hold at most nine rows and reach 10 only when nothing was killed.
  assign rule4 = p1_pairing && !pair && !lead[0] && own_live != 4'd7 && live_total == 5'd9;
  assign kill_all = lane_reset || rule4;

  // P2: kills and append of each buffer
  // Each buffer has its own process with a constant index, because Icarus takes no
  // variable index ahead of a further select into a packed array.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_comb begin
      partner_side[b] = p1_pairing && p1_long != (b == 1);
      append[b] = p1_valid && p1_long == (b == 1) && !pair;
      rule3[b] = append[b] && !lane_reset && live[b] == 4'd7;
      new_tail[b] = tail_ptr[b] + 4'(append[b]);
      if (kill_all) begin
        new_head[b] = new_tail[b];
      end else if (partner_side[b]) begin
        new_head[b] = head_ptr[b] + run + 4'(pair);
      end else begin
        new_head[b] = head_ptr[b] + 4'(rule3[b]);
      end
      for (int j = 0; j < 8; j++) begin
        live_entry[b][j] = {1'b0, distance(head_ptr[b][2:0], 3'(j))} < live[b];
        if (kill_all) begin
          kill_entry[b][j] = live_entry[b][j] || (append[b] && 3'(j) == tail_ptr[b][2:0]);
        end else if (partner_side[b]) begin
          kill_entry[b][j] = orphan_entry[j] || pair_entry[j];
        end else begin
          kill_entry[b][j] = rule3[b] && 3'(j) == head_ptr[b][2:0];
        end
        skip_entry[b][j] = partner_side[b] && pair_entry[j];
      end
    end
  end

  // Drain one killed entry, long buffer first
  // The drained entry is registered before it reaches the free map, to keep the
  // buffer read out of the quota and free map paths.
  assign dead[0] = head_ptr[0] != drain_ptr[0];
  assign dead[1] = head_ptr[1] != drain_ptr[1];
  assign drain_side = dead[1];
  assign drain_any = dead[0] || dead[1];

  // Read both drain entries, then choose, to keep the side select off the wide muxes
  for (genvar b = 0; b < 2; b++) begin : g_drain_entry
    assign drain_entry_free[b] = tag_free[b][drain_ptr[b][2:0]];
    assign drain_entry_orphan[b] = tag_orphan[b][drain_ptr[b][2:0]];
    assign drain_entry_slot[b] = entry_slot[b][drain_ptr[b][2:0]];
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_free <= 1'b0;
      drain_orphan <= 1'b0;
      drain_slot <= '0;
    end else begin
      drain_free <= drain_any && drain_entry_free[drain_side];
      drain_orphan <= drain_any && drain_entry_orphan[drain_side];
      drain_slot <= drain_entry_slot[drain_side];
    end
  end

  // Update buffers
  for (genvar b = 0; b < 2; b++) begin : g_update
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_slot[b] <= '0;
        entry_row[b] <= '0;
        tag_free[b] <= '0;
        tag_orphan[b] <= '0;
        head_ptr[b] <= '0;
        tail_ptr[b] <= '0;
      end else begin
        for (int j = 0; j < 8; j++) begin
          if (kill_entry[b][j]) begin
            tag_free[b][j] <= !skip_entry[b][j];
            tag_orphan[b][j] <= !skip_entry[b][j] && !lane_reset;
          end
        end
        if (append[b]) begin
          entry_slot[b][tail_ptr[b][2:0]] <= p1_slot;
          entry_row[b][tail_ptr[b][2:0]] <= p1_row;
        end
        head_ptr[b] <= new_head[b];
        tail_ptr[b] <= new_tail[b];
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_ptr <= '0;
    end else if (drain_any) begin
      drain_ptr[drain_side] <= drain_ptr[drain_side] + 4'd1;
    end
  end

  // Enable checks one cycle after reset
  logic checking;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Start the checks only after a reset, since a simulation may begin from random register values
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check buffer occupancy and the waiting count that rule 4 relies on
  always_ff @(posedge core_clk) begin
    if (checking && reset_seen) begin
      assert (!p1_valid || live_total <= 5'd9)
        else $error("more than nine waiting rows at a commit");
      assert (p1_pairing == (p1_valid && !lane_reset))
        else $error("P1 pairing flag differs from the registered lane reset");
      assert (4'(tail_ptr[0] - drain_ptr[0]) <= 4'd8 && 4'(tail_ptr[1] - drain_ptr[1]) <= 4'd8)
        else $error("stream buffer overflow");
      assert (!(append[0] && 4'(tail_ptr[0] - drain_ptr[0]) == 4'd8 && !(drain_side == 1'b0 && dead[0])))
        else $error("append into a full short buffer");
      assert (!(append[1] && 4'(tail_ptr[1] - drain_ptr[1]) == 4'd8 && !(drain_side == 1'b1 && dead[1])))
        else $error("append into a full long buffer");
    end
  end
`endif

endmodule
