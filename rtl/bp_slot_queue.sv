// Release queue

module bp_slot_queue #(
  parameter int DEPTH = 20
) (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic [3:0]          push_valid,
  input  logic [3:0][5:0]     push_long_slot,
  input  logic [3:0][5:0]     push_short_slot,
  input  logic                pop,
  output logic                head_valid,
  output logic [5:0]          head_long_slot,
  output logic [5:0]          head_short_slot,
  output logic [1:0]          head_cam
);

  localparam int PW = $clog2(DEPTH);

  logic [DEPTH-1:0][5:0] long_slot;
  logic [DEPTH-1:0][5:0] short_slot;
  logic [DEPTH-1:0][1:0] cam;
  logic [PW-1:0]         head;
  logic [PW-1:0]         tail;
  logic [PW:0]           count;
  logic                  filled;

  logic [3:0][1:0]       offset;
  logic [4:0][PW-1:0]    tail_step;
  // Unpacked, because Icarus takes no variable index ahead of a bit select in a packed array
  logic [DEPTH-1:0]      tail_hot [4];
  logic [3:0]            lined [4];
  logic [3:0]            lined_valid;
  logic [3:0][5:0]       lined_long_slot;
  logic [3:0][5:0]       lined_short_slot;
  logic [3:0][1:0]       lined_cam;
  logic [DEPTH-1:0]      written;
  logic [DEPTH-1:0][5:0] write_long_slot;
  logic [DEPTH-1:0][5:0] write_short_slot;
  logic [DEPTH-1:0][1:0] write_cam;
  logic [2:0]            pushes;
  logic                  take;
  logic [4:0][PW:0]      count_step;
  logic [4:0][PW:0]      count_back;

  // Place pushes of one cycle in camera order
  assign offset[0] = 2'd0;
  assign offset[1] = 2'(push_valid[0]);
  assign offset[2] = 2'(push_valid[0]) + 2'(push_valid[1]);
  assign offset[3] = 2'(push_valid[0]) + 2'(push_valid[1]) + 2'(push_valid[2]);
  assign pushes = 3'(push_valid[0]) + 3'(push_valid[1]) + 3'(push_valid[2]) + 3'(push_valid[3]);

  // Decode the tail and the three entries after it ahead of the pushes
  // The pushes arrive late in the cycle, so they only select among entries that the tail alone
  // decides, and no adder lies between a push and its write enable.
  for (genvar o = 0; o < 5; o++) begin : g_tail_step
    assign tail_step[o] = (6'(tail) + 6'(o) >= 6'(DEPTH)) ? PW'(6'(tail) + 6'(o) - 6'(DEPTH)) : PW'(6'(tail) + 6'(o));
  end

  for (genvar o = 0; o < 4; o++) begin : g_tail_hot
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign tail_hot[o][i] = tail == PW'((i + DEPTH - o) % DEPTH);
    end
  end

  // Line up the pushes of this cycle, push o going to the tail plus o
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      lined_valid[o] = pushes > 3'(o);
      lined_long_slot[o] = '0;
      lined_short_slot[o] = '0;
      lined_cam[o] = '0;
      for (int c = 0; c < 4; c++) begin
        lined[o][c] = push_valid[c] && offset[c] == 2'(o);
        lined_long_slot[o] = lined_long_slot[o] | ({6{lined[o][c]}} & push_long_slot[c]);
        lined_short_slot[o] = lined_short_slot[o] | ({6{lined[o][c]}} & push_short_slot[c]);
        lined_cam[o] = lined_cam[o] | ({2{lined[o][c]}} & 2'(c));
      end
    end
  end

  // Merge the lined-up pushes into each entry, which at most one of them writes
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      written[i] = 1'b0;
      write_long_slot[i] = '0;
      write_short_slot[i] = '0;
      write_cam[i] = '0;
      for (int o = 0; o < 4; o++) begin
        written[i] = written[i] | (tail_hot[o][i] & lined_valid[o]);
        write_long_slot[i] = write_long_slot[i] | ({6{tail_hot[o][i]}} & lined_long_slot[o]);
        write_short_slot[i] = write_short_slot[i] | ({6{tail_hot[o][i]}} & lined_short_slot[o]);
        write_cam[i] = write_cam[i] | ({2{tail_hot[o][i]}} & lined_cam[o]);
      end
    end
  end

  // Form every next count from the count alone, so that the late pop and pushes only select one
  // The pop returns through the release engine from tq_valid, so tq_valid comes from its own flag.
  assign take = pop && filled;

  for (genvar p = 0; p < 5; p++) begin : g_count_step
    assign count_step[p] = count + (PW+1)'(p);
    assign count_back[p] = count + (PW+1)'(p) - 1'b1;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      long_slot <= '0;
      short_slot <= '0;
      cam <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      filled <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (written[i]) begin
          long_slot[i] <= write_long_slot[i];
          short_slot[i] <= write_short_slot[i];
          cam[i] <= write_cam[i];
        end
      end
      tail <= tail_step[pushes];
      if (take) begin
        head <= (head == PW'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= take ? count_back[pushes] : count_step[pushes];
      filled <= take ? count_back[pushes] != '0 : count_step[pushes] != '0;
    end
  end

  // Drive the head tuple
  assign head_valid = filled;
  assign head_long_slot = long_slot[head];
  assign head_short_slot = short_slot[head];
  assign head_cam = cam[head];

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

  // Check queue use
  always_ff @(posedge core_clk) begin
    if (checking && reset_seen) begin
      assert (!pop || count != '0)
        else $error("tq_pop while the release queue is empty");
      assert (filled == (count != '0))
        else $error("release queue flag differs from its count");
      assert (32'(count) + 32'(pushes) <= DEPTH)
        else $error("release queue overflow");
    end
  end
`endif

endmodule
