// Lane write port

module bp_write_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_reset,

  input  logic        in_valid,
  input  logic        in_head,
  input  logic        in_last,
  input  logic        in_ok,
  input  logic [63:0] in_data,

  output logic        req_valid,
  output logic        req_long,
  output logic [10:0] req_row,
  input  logic        gnt_valid,
  input  logic        gnt_ok,
  input  logic [5:0]  gnt_slot,

  output logic        commit_valid,
  output logic        commit_ok,
  output logic [5:0]  commit_slot,

  output logic        wr_valid,
  output logic [9:0]  wr_bank,
  output logic [9:0]  wr_addr,
  output logic [63:0] wr_data,
  input  logic        wr_grant,

  output logic        overflow
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    OPEN,
    DROP
  } state_t;

  // Input queue
  logic [DEPTH-1:0]       queue_head;
  logic [DEPTH-1:0]       queue_last;
  logic [DEPTH-1:0]       queue_ok;
  logic [63:0]            queue_data [DEPTH];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic                   discard;
  logic                   abort_pending;

  logic                   space;
  logic                   accept;
  logic                   push_in;
  logic                   push_abort;
  logic                   push;
  logic                   overflow_now;

  // Row state
  state_t                 state;
  state_t                 state_next;
  logic [7:0]             word;
  logic [5:0]             slot;
  logic [1:0]             slot_row;
  logic                   held;

  logic                   not_empty;
  logic                   head_head;
  logic                   head_last;
  logic                   head_ok;
  logic [63:0]            head_data;
  logic                   pop;
  logic                   request_now;
  logic                   commit_now;
  logic                   commit_good;
  logic                   grant_taken;
  logic                   last_word;

  // Decide what enters the queue
  assign space = (count != 3'(DEPTH));
  assign accept = in_valid & ~lane_reset;
  assign push_abort = abort_pending & space & ~lane_reset;
  assign push_in = accept & space & (~discard | (in_head & ~abort_pending));
  assign push = push_in | push_abort;
  assign overflow_now = accept & (discard ? (in_head & (abort_pending | ~space)) : ~space);

  // Write the queue
  always_ff @(posedge clk) begin
    if (push) begin
      queue_head[write_pointer] <= push_in & in_head;
      queue_last[write_pointer] <= push_abort | in_last;
      queue_ok[write_pointer] <= push_in & in_ok;
      queue_data[write_pointer] <= in_data;
    end
  end

  // Track overflow of the queue. After an entry is lost, every entry up to the next
  // header is dropped, and a closing entry with a failed verdict is queued as soon as
  // there is room, so the row that lost the entry is dropped and its slot freed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
      abort_pending <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_now;
      if (lane_reset) begin
        discard <= 1'b0;
        abort_pending <= 1'b0;
      end else if (overflow_now) begin
        discard <= 1'b1;
        if (!discard) begin
          abort_pending <= ~in_head;
        end
      end else begin
        if (push_in && discard) begin
          discard <= 1'b0;
        end
        if (push_abort) begin
          abort_pending <= 1'b0;
        end
      end
    end
  end

  // Read the queue head
  assign not_empty = (count != 3'd0);
  assign head_head = queue_head[read_pointer];
  assign head_last = queue_last[read_pointer];
  assign head_ok = queue_ok[read_pointer];
  assign head_data = queue_data[read_pointer];
  assign last_word = (word == 8'd255);

  // Step the row state
  always_comb begin
    state_next = state;
    pop = 1'b0;
    wr_valid = 1'b0;
    request_now = 1'b0;
    commit_now = 1'b0;
    commit_good = 1'b0;
    grant_taken = 1'b0;
    if (state == WAIT) begin
      if (gnt_valid && gnt_ok) begin
        grant_taken = 1'b1;
        state_next = OPEN;
      end else if (gnt_valid) begin
        state_next = DROP;
      end
    end else if (lane_reset) begin
      commit_now = (state == OPEN) | ((state == DROP) & held);
      state_next = IDLE;
    end else if (not_empty) begin
      case (state)
        IDLE: begin
          pop = 1'b1;
          if (head_head) begin
            request_now = 1'b1;
            state_next = WAIT;
          end
        end
        OPEN: begin
          if (head_head) begin
            commit_now = 1'b1;
            state_next = IDLE;
          end else if (head_last) begin
            if (head_ok && last_word) begin
              wr_valid = 1'b1;
              if (wr_grant) begin
                pop = 1'b1;
                commit_now = 1'b1;
                commit_good = 1'b1;
                state_next = IDLE;
              end
            end else begin
              pop = 1'b1;
              commit_now = 1'b1;
              state_next = IDLE;
            end
          end else if (last_word) begin
            pop = 1'b1;
            state_next = DROP;
          end else begin
            wr_valid = 1'b1;
            pop = wr_grant;
          end
        end
        default: begin
          pop = ~head_head;
          if (head_head || head_last) begin
            commit_now = held;
            state_next = IDLE;
          end
        end
      endcase
    end
  end

  // Advance the queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else if (lane_reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Hold the open row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      word <= 8'd0;
      slot <= 6'd0;
      slot_row <= 2'd0;
      held <= 1'b0;
      wr_bank <= 10'd0;
    end else begin
      state <= state_next;
      held <= (state == OPEN) | ((state == DROP) & held);
      if (grant_taken) begin
        word <= 8'd0;
        slot <= gnt_slot;
        slot_row <= 2'(gnt_slot / 6'd10);
        wr_bank <= 10'd1 << (gnt_slot % 6'd10);
      end else if (wr_valid && wr_grant) begin
        word <= word + 8'd1;
      end
    end
  end

  // Issue the slot request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_long <= 1'b0;
      req_row <= 11'd0;
    end else begin
      req_valid <= request_now;
      if (request_now) begin
        req_long <= head_data[11];
        req_row <= head_data[10:0];
      end
    end
  end

  // Issue the commit with the closing write. The crossbar reports a grant one cycle
  // late, in the cycle in which the bank input register holds the word, so the commit
  // goes out in that same cycle without a register.
  assign commit_valid = commit_now;
  assign commit_ok = commit_good;
  assign commit_slot = slot;

  assign wr_addr = {slot_row, word};
  assign wr_data = head_data;

  // Check the queue bound and the request rule of the slot manager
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
      assert (count <= 3'(DEPTH));
      assert (!(req_valid && commit_valid));
    end
  end
`endif

endmodule
