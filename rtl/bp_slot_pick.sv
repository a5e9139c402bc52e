// Lowest free slots

module bp_slot_pick #(
  parameter int SLOTS = 40
) (
  input  logic [SLOTS-1:0]         free_map,
  output logic [3:0]               pick_valid,
  output logic [SLOTS-1:0]         pick_onehot [4],
  output logic [3:0][5:0]          pick_slot
);

  localparam int LEVELS = $clog2(SLOTS);

  // Count saturates at four and is kept as a thermometer code (bit k: more than k).
  function automatic logic [3:0] sat_add(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  logic [LEVELS:0][SLOTS-1:0][3:0] prefix;
  logic [SLOTS-1:0][3:0]           below;

  // Form inclusive prefix counts
  for (genvar i = 0; i < SLOTS; i++) begin : g_seed
    assign prefix[0][i] = {3'b000, free_map[i]};
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < SLOTS; i++) begin : g_node
      if (i >= (1 << level)) begin : g_add
        assign prefix[level+1][i] = sat_add(prefix[level][i], prefix[level][i-(1<<level)]);
      end else begin : g_pass
        assign prefix[level+1][i] = prefix[level][i];
      end
    end
  end

  // Count free slots below each bit
  assign below[0] = 4'b0000;
  for (genvar i = 1; i < SLOTS; i++) begin : g_below
    assign below[i] = prefix[LEVELS][i-1];
  end

  // Select pick k where k slots lie below
  for (genvar i = 0; i < SLOTS; i++) begin : g_onehot
    assign pick_onehot[0][i] = free_map[i] & ~below[i][0];
    assign pick_onehot[1][i] = free_map[i] & below[i][0] & ~below[i][1];
    assign pick_onehot[2][i] = free_map[i] & below[i][1] & ~below[i][2];
    assign pick_onehot[3][i] = free_map[i] & below[i][2] & ~below[i][3];
  end

  assign pick_valid = prefix[LEVELS][SLOTS-1];

  // Encode picks
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pick_slot[k] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        pick_slot[k] = pick_slot[k] | ({6{pick_onehot[k][i]}} & 6'(i));
      end
    end
  end

endmodule
