// Bank crossbar

module bp_bank_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [3:0]       wr_valid,
  input  logic [3:0][9:0]  wr_bank,
  input  logic [3:0][9:0]  wr_addr,
  input  logic [3:0][63:0] wr_data,
  output logic [3:0]       wr_grant,

  input  logic [1:0]       rd_valid,
  input  logic [1:0][9:0]  rd_bank,
  input  logic [1:0][9:0]  rd_addr,
  output logic [1:0]       rd_grant,

  output logic [1:0]       ret_valid,
  output logic [1:0][63:0] ret_data
);

  localparam int BANKS = 10;

  logic [BANKS-1:0][3:0]  write_grant;
  logic [BANKS-1:0][1:0]  read_grant;
  logic [BANKS-1:0][3:0]  write_done;
  logic [BANKS-1:0]       read_done;
  logic [BANKS-1:0]       read_done_long;
  logic [BANKS-1:0][63:0] read_word;

  // Start the checks once reset has acted
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic       hit_long;
    logic       hit_short;
    logic [3:0] hit_write;
    logic [3:0] granted;
    logic [1:0] pointer;
    logic [3:0] write_pick;
    logic       write_any;
    logic [9:0] next_addr;
    logic [63:0] next_data;

    logic        bank_men;
    logic        bank_wen;
    logic        bank_ren;
    logic [9:0]  bank_addr;
    logic [63:0] bank_din;
    logic [63:0] bank_dout;
    logic [63:0] dout_q;

    logic       issue_read;
    logic       issue_long;
    logic       sram_read;
    logic       sram_long;
    logic       out_read;
    logic       out_long;

    // Collect the requests for this bank
    assign hit_long = rd_valid[0] & rd_bank[0][bank];
    assign hit_short = rd_valid[1] & rd_bank[1][bank];
    // Skip a lane in the cycle after its grant, since it only then sees the grant
    for (genvar lane = 0; lane < 4; lane++) begin : g_hit
      assign hit_write[lane] = wr_valid[lane] & wr_bank[lane][bank] & ~granted[lane];
    end

    // Rotate the write priority from the pointer
    always_comb begin
      write_pick = 4'd0;
      for (int step = 0; step < 4; step++) begin
        if (write_pick == 4'd0 && hit_write[2'(pointer + 2'(step))]) begin
          write_pick[2'(pointer + 2'(step))] = 1'b1;
        end
      end
    end

    // Let reads win, the long row first
    assign read_grant[bank][0] = hit_long;
    assign read_grant[bank][1] = hit_short & ~hit_long;
    assign write_grant[bank] = (hit_long | hit_short) ? 4'd0 : write_pick;
    assign write_any = |write_grant[bank];

    // Select address and data of the winner
    always_comb begin
      next_addr = 10'd0;
      next_data = 64'd0;
      if (read_grant[bank][0]) begin
        next_addr = rd_addr[0];
      end
      if (read_grant[bank][1]) begin
        next_addr = rd_addr[1];
      end
      for (int lane = 0; lane < 4; lane++) begin
        next_addr = next_addr | ({10{write_grant[bank][lane]}} & wr_addr[lane]);
        next_data = next_data | ({64{write_grant[bank][lane]}} & wr_data[lane]);
      end
    end

    // Register the write grant and move the pointer past the lane just served
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        granted <= 4'd0;
      end else begin
        granted <= write_grant[bank];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= 2'd0;
      end else if (write_any) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_grant[bank][lane]) begin
            pointer <= 2'(lane + 1);
          end
        end
      end
    end

    // Load the bank input register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_men <= 1'b0;
        bank_wen <= 1'b0;
        bank_ren <= 1'b0;
      end else begin
        bank_men <= write_any | hit_long | hit_short;
        bank_wen <= write_any;
        bank_ren <= hit_long | hit_short;
      end
    end

    // Load address and data every cycle, since the macro ignores them while idle
    always_ff @(posedge clk) begin
      bank_addr <= next_addr;
      bank_din <= next_data;
    end

    bp_sram_1024x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .men       (bank_men),
      .wen       (bank_wen),
      .ren       (bank_ren),
      .addr      (bank_addr),
      .din       (bank_din),
      .dout      (bank_dout)
    );

    // Capture A_DOUT with no logic in front, because the macro's access time leaves under 2 ns
    always_ff @(posedge clk) begin
      dout_q <= bank_dout;
    end

    // Follow each read to the output register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_read <= 1'b0;
        issue_long <= 1'b0;
        sram_read <= 1'b0;
        sram_long <= 1'b0;
        out_read <= 1'b0;
        out_long <= 1'b0;
      end else begin
        issue_read <= hit_long | hit_short;
        issue_long <= hit_long;
        sram_read <= issue_read;
        sram_long <= issue_long;
        out_read <= sram_read;
        out_long <= sram_long;
      end
    end

`ifndef SYNTHESIS
    // Start the check only after a reset, since a simulation may begin from random register values
    bit reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    // Check that one lane at most wins the bank
    always_ff @(posedge clk) begin
      if (checking && reset_seen) begin
        assert ((write_grant[bank] & (write_grant[bank] - 4'd1)) == 4'd0);
      end
    end
`endif

    assign write_done[bank] = granted;
    assign read_done[bank] = out_read;
    assign read_done_long[bank] = out_long;
    assign read_word[bank] = dout_q;

  end

  // Gather the grants
  always_comb begin
    wr_grant = 4'd0;
    rd_grant = 2'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      wr_grant = wr_grant | write_done[bank];
      rd_grant = rd_grant | read_grant[bank];
    end
  end

  // Return the read words to their streams. This path has no register of its own, because
  // the release latency needs the cycle for the slot manager's commit pipeline.
  // Bank b and bank b + 5 share a row of the floorplan, and the words run down the center column
  // from the top row to the release engine at the south end. Each row adds its two banks to the
  // two words coming from the row above, so that a cut across the column carries two words
  // instead of one word a bank.
  logic [BANKS-1:0][1:0]   read_pick;
  logic [4:0][1:0]         chain_valid;
  logic [4:0][1:0][63:0]   chain_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_pick
    assign read_pick[bank][0] = read_done[bank] & read_done_long[bank];
    assign read_pick[bank][1] = read_done[bank] & ~read_done_long[bank];
  end

  // The top row starts the chain. Continuous assignments, since the rows below drive the rest of
  // these arrays from their ports.
  for (genvar stream = 0; stream < 2; stream++) begin : g_top_row
    assign chain_valid[4][stream] = read_pick[4][stream] | read_pick[9][stream];
    assign chain_data[4][stream] = ({64{read_pick[4][stream]}} & read_word[4])
                                 | ({64{read_pick[9][stream]}} & read_word[9]);
  end

  for (genvar row = 0; row < 4; row++) begin : g_row
    bp_read_row u_row (
      .pick_a     (read_pick[row]),
      .word_a     (read_word[row]),
      .pick_b     (read_pick[row + 5]),
      .word_b     (read_word[row + 5]),
      .valid_in   (chain_valid[row + 1]),
      .data_in    (chain_data[row + 1]),
      .valid_out  (chain_valid[row]),
      .data_out   (chain_data[row])
    );
  end

  assign ret_valid = chain_valid[0];
  assign ret_data = chain_data[0];

endmodule

