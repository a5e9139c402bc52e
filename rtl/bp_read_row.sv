// One row of the read return chain. Synthesis keeps this module whole (keep_hierarchy), so that
// synthesis cannot rebalance the chain into a tree whose nets run the length of the column.
(* keep_hierarchy *)
module bp_read_row (
  input  logic [1:0]       pick_a,
  input  logic [63:0]      word_a,
  input  logic [1:0]       pick_b,
  input  logic [63:0]      word_b,
  input  logic [1:0]       valid_in,
  input  logic [1:0][63:0] data_in,
  output logic [1:0]       valid_out,
  output logic [1:0][63:0] data_out
);

  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      valid_out[stream] = valid_in[stream] | pick_a[stream] | pick_b[stream];
      data_out[stream] = data_in[stream] | ({64{pick_a[stream]}} & word_a) | ({64{pick_b[stream]}} & word_b);
    end
  end

endmodule
