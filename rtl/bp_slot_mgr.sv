// Slot manager

module bp_slot_mgr (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [3:0]       req_valid,
  input  logic [3:0]       req_long,
  input  logic [3:0][10:0] req_row,
  output logic [3:0]       gnt_valid,
  output logic [3:0]       gnt_ok,
  output logic [3:0][5:0]  gnt_slot,
  input  logic [3:0]       commit_valid,
  input  logic [3:0]       commit_ok,
  input  logic [3:0]       lane_reset,
  input  logic [11:0]      frame_rows,
  output logic             tq_valid,
  output logic [5:0]       tq_long_slot,
  output logic [5:0]       tq_short_slot,
  output logic [1:0]       tq_cam,
  input  logic             tq_pop,
  input  logic [1:0]       free_valid,
  input  logic [1:0][5:0]  free_slot,
  output logic [5:0]       free_count,
  output logic [3:0]       drop,
  output logic [3:0]       orphan
);

  localparam int SLOTS = 40;
  localparam logic [3:0] QUOTA = 4'd10;

  logic [SLOTS-1:0]      free_map;
  logic [SLOTS-1:0][1:0] owner;
  logic [3:0][3:0]       quota;
  logic [3:0]            open_valid;
  logic [3:0][5:0]       open_slot;
  logic [3:0]            open_long;
  logic [3:0][10:0]      open_row;
  logic [3:0]            c0_valid;
  logic [3:0]            c0_ok;
  logic [3:0]            lane_reset_r;
  logic [10:0]           half;
  logic [11:0]           half_up;

  logic [3:0]              pick_valid;
  // Unpacked, because Icarus takes no variable index ahead of a bit select in a packed array
  logic [SLOTS-1:0]        pick_onehot [4];
  logic [3:0][5:0]         pick_slot;
  logic [3:0]              want;
  logic [3:0][1:0]         rank;
  logic [2:0]              wanted;
  logic [3:0]              grant;
  logic [3:0][5:0]         grant_slot;
  logic [3:0]              used;
  logic [3:0][1:0]         rank_cam;
  logic [SLOTS-1:0]        taken;

  logic [3:0]              bad;
  logic [SLOTS-1:0]        free_vector;
  logic [3:0][2:0]         quota_down;
  logic [6:0]              free_total;

  logic [11:0]             frame;

  logic [3:0]              stream_commit;
  logic [3:0]              tuple_valid;
  logic [3:0][5:0]         tuple_long_slot;
  logic [3:0][5:0]         tuple_short_slot;
  logic [3:0]              drain_free;
  logic [3:0][5:0]         drain_slot;
  logic [3:0]              drain_orphan;

  // Take the lowest free slots in lane order
  bp_slot_pick #(
    .SLOTS (SLOTS)
  ) u_pick (
    .free_map    (free_map),
    .pick_valid  (pick_valid),
    .pick_onehot (pick_onehot),
    .pick_slot   (pick_slot)
  );

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      want[c] = req_valid[c] && quota[c] < QUOTA;
    end
    rank[0] = 2'd0;
    rank[1] = 2'(want[0]);
    rank[2] = 2'(want[0]) + 2'(want[1]);
    rank[3] = 2'(want[0]) + 2'(want[1]) + 2'(want[2]);
    wanted = 3'(want[0]) + 3'(want[1]) + 3'(want[2]) + 3'(want[3]);
    for (int c = 0; c < 4; c++) begin
      grant[c] = want[c] && pick_valid[rank[c]];
      grant_slot[c] = pick_slot[rank[c]];
    end
  end

  // Mark the picks that are used and their cameras
  always_comb begin
    taken = '0;
    for (int k = 0; k < 4; k++) begin
      used[k] = wanted > 3'(k);
      rank_cam[k] = 2'd0;
      for (int c = 0; c < 4; c++) begin
        if (want[c] && rank[c] == 2'(k)) begin
          rank_cam[k] = 2'(c);
        end
      end
      if (used[k]) begin
        taken = taken | pick_onehot[k];
      end
    end
  end

  // Collect the frees of this cycle
  always_comb begin
    free_vector = '0;
    for (int c = 0; c < 4; c++) begin
      bad[c] = c0_valid[c] && !c0_ok[c];
      quota_down[c] = 3'(bad[c]) + 3'(drain_free[c]);
      if (bad[c]) begin
        free_vector[open_slot[c]] = 1'b1;
      end
      if (drain_free[c]) begin
        free_vector[drain_slot[c]] = 1'b1;
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (free_valid[j]) begin
        free_vector[free_slot[j]] = 1'b1;
        quota_down[owner[free_slot[j]]] = quota_down[owner[free_slot[j]]] + 3'd1;
      end
    end
  end

  // Update the free map, owners and quotas
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      owner <= '0;
      quota <= '0;
    end else begin
      free_map <= (free_map & ~taken) | free_vector;
      for (int i = 0; i < SLOTS; i++) begin
        for (int k = 0; k < 4; k++) begin
          if (used[k] && pick_onehot[k][i]) begin
            owner[i] <= rank_cam[k];
          end
        end
      end
      for (int c = 0; c < 4; c++) begin
        quota[c] <= quota[c] + 4'(grant[c]) - 4'(quota_down[c]);
      end
    end
  end

  // Register grants, drops and the free count
  always_comb begin
    free_total = '0;
    for (int i = 0; i < SLOTS; i++) begin
      free_total = free_total + 7'(free_map[i]);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      gnt_valid <= '0;
      gnt_ok <= '0;
      gnt_slot <= '0;
      drop <= '0;
      free_count <= 6'(SLOTS);
    end else begin
      gnt_valid <= req_valid;
      gnt_ok <= grant;
      for (int c = 0; c < 4; c++) begin
        gnt_slot[c] <= grant[c] ? grant_slot[c] : 6'd0;
      end
      drop <= req_valid & ~grant;
      free_count <= free_total[5:0];
    end
  end

  // Hold the open rows and register commits
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= '0;
      open_slot <= '0;
      open_long <= '0;
      open_row <= '0;
      c0_valid <= '0;
      c0_ok <= '0;
      lane_reset_r <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (grant[c]) begin
          open_valid[c] <= 1'b1;
          open_slot[c] <= grant_slot[c];
          open_long[c] <= req_long[c];
          open_row[c] <= req_row[c];
        end else if (commit_valid[c]) begin
          open_valid[c] <= 1'b0;
        end
      end
      c0_valid <= commit_valid & open_valid;
      c0_ok <= commit_ok;
      lane_reset_r <= lane_reset;
    end
  end

  // Derive half frames from FRAME_ROWS
  assign frame = (frame_rows < 12'd2 || frame_rows > 12'd2048) ? 12'd2048 : frame_rows;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 11'd1024;
      half_up <= 12'd1024;
    end else begin
      half <= frame[11:1];
      half_up <= frame - {1'b0, frame[11:1]};
    end
  end

  // Pair rows of each camera
  for (genvar c = 0; c < 4; c++) begin : g_stream
    assign stream_commit[c] = c0_valid[c] && c0_ok[c];

    bp_slot_stream u_stream (
      .core_clk         (core_clk),
      .rst_n            (rst_n),
      .commit_valid     (stream_commit[c]),
      .commit_slot      (open_slot[c]),
      .commit_long      (open_long[c]),
      .commit_row       (open_row[c]),
      .lane_reset       (lane_reset_r[c]),
      .lane_reset_next  (lane_reset[c]),
      .half             (half),
      .half_up          (half_up),
      .tuple_valid      (tuple_valid[c]),
      .tuple_long_slot  (tuple_long_slot[c]),
      .tuple_short_slot (tuple_short_slot[c]),
      .drain_free       (drain_free[c]),
      .drain_slot       (drain_slot[c]),
      .drain_orphan     (drain_orphan[c])
    );
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      orphan <= '0;
    end else begin
      orphan <= drain_orphan;
    end
  end

  // Queue tuples for release
  bp_slot_queue #(
    .DEPTH (20)
  ) u_queue (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .push_valid      (tuple_valid),
    .push_long_slot  (tuple_long_slot),
    .push_short_slot (tuple_short_slot),
    .pop             (tq_pop),
    .head_valid      (tq_valid),
    .head_long_slot  (tq_long_slot),
    .head_short_slot (tq_short_slot),
    .head_cam        (tq_cam)
  );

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

  // Check the rules of the neighbouring units
  always_ff @(posedge core_clk) begin
    if (checking && reset_seen) begin
      for (int c = 0; c < 4; c++) begin
        assert (!(req_valid[c] && (open_valid[c] || commit_valid[c])))
          else $error("request while a row is open");
        assert (!(commit_valid[c] && !open_valid[c]))
          else $error("commit without an open row");
        assert (quota[c] <= QUOTA)
          else $error("quota above its limit");
      end
      for (int j = 0; j < 2; j++) begin
        assert (!(free_valid[j] && free_map[free_slot[j]]))
          else $error("free of a free slot");
      end
      assert (!(free_valid[0] && free_valid[1] && free_slot[0] == free_slot[1]))
        else $error("one slot freed twice in a cycle");
      assert ((free_map & free_vector) == '0)
        else $error("free of a free slot");
    end
  end
`endif

endmodule
