// Output order: one packet at a time in header order, its unload or decisions, then its status beat.
module seq_output (
  input  wire          clk,
  input  wire          rst_n,

  // RETIRE QUEUE HEAD
  input  wire          retire_valid,
  input  wire [25:0]   retire_entry,        // block, bank, type, outcome, tag
  output wire          retire_pop,

  // BLOCKS IN FLIGHT, IN START ORDER
  input  wire          flight_push,
  input  wire [30:0]   flight_entry,        // beats per block, count, iterations, two slots, data beats, words, bank, slot, kind
  output wire          flight_space,
  output wire          flight_empty,
  output wire [3:0]    flight_index,        // entry that the next push takes
  input  wire          posterior_mark,      // a block no longer reads the posterior
  input  wire [3:0]    posterior_index,
  output reg           ring_free_valid,
  output reg  [8:0]    ring_free_words,
  output reg           bank_release_valid,
  output reg           bank_release_index,

  // LDPC
  input  wire [1:0]    ldpc_decoded,
  input  wire [5:0]    ldpc_iterations_0,
  input  wire [5:0]    ldpc_iterations_1,
  input  wire [1:0]    ldpc_parity,
  output reg           ldpc_unload_start,
  output reg           ldpc_unload_slot,
  output wire          ldpc_unload_allowed,
  input  wire          ldpc_unload_issue,
  input  wire [1:0]    ldpc_unload_words,
  input  wire          ldpc_unload_done,

  // TURBO
  output reg           turbo_unload_start,
  output wire          turbo_unload_allowed,
  input  wire          turbo_unload_beat,
  input  wire          turbo_unload_done,

  // VITERBI
  input  wire [3:0]    cluster_decisions,
  output reg  [3:0]    cluster_send,
  output reg           decisions_sent,

  // PACKER
  input  wire          out_taken,
  output reg           out_valid,
  output reg           out_op,
  output reg  [63:0]   out_status,
  output reg  [1:0]    out_cluster,
  output reg  [2:0]    out_beats
);

localparam KIND_LDPC    = 2'd1;
localparam KIND_TURBO   = 2'd2;
localparam KIND_VITERBI = 2'd3;

localparam O_IDLE     = 3'd0;
localparam O_LDPC     = 3'd1;
localparam O_TURBO    = 3'd2;
localparam O_VITERBI  = 3'd3;
localparam O_SENT     = 3'd4;
localparam O_STATUS   = 3'd5;

// FLIGHT LIST
reg  [30:0]  flight [0:15];
reg  [15:0]  posterior_done;
reg  [3:0]   head;
reg  [3:0]   tail;
reg  [3:0]   free_pointer;
reg  [4:0]   live;

reg  [30:0]  current;                     // copy of the head entry
wire [1:0]   current_kind;
wire         current_slot;
wire         current_bank;
wire [7:0]   current_beats;
wire         current_two;
wire [3:0]   current_turbo_iterations;
wire [1:0]   current_count;
wire [2:0]   current_block_beats;
wire         head_pop;

assign current_kind = current[1:0];
assign current_slot = current[2];
assign current_bank = current[3];
assign current_beats = current[20:13];
assign current_two = current[21];
assign current_turbo_iterations = current[25:22];
assign current_count = current[27:26];
assign current_block_beats = current[30:28];

// One entry stays unused, so a free pointer that has caught up with the tail is never taken for a full list.
// Both flags are registered from the next count, because dispatch, which reaches every mode unit, hangs on them.
reg          space_q;
reg          empty_q;
reg          head_freed;                  // the free pointer has passed the head block
wire [4:0]   live_next;

assign live_next = (flight_push & ~head_pop) ? live + 5'd1 :
                   (~flight_push & head_pop) ? live - 5'd1 : live;
assign flight_space = space_q;
assign flight_empty = empty_q;
assign flight_index = tail;
// Frees leave through a register, one cycle after the block's posterior is done.
wire         free_now;

assign free_now = (free_pointer != tail) & posterior_done[free_pointer];

always @(posedge clk) begin
  if (!rst_n) begin
    ring_free_valid <= 1'b0;
    ring_free_words <= 9'd0;
  end else begin
    ring_free_valid <= free_now;
    ring_free_words <= flight[free_pointer][12:4];
  end
end

always @(posedge clk) begin
  if (!rst_n) begin
    head <= 4'd0;
    tail <= 4'd0;
    free_pointer <= 4'd0;
    live <= 5'd0;
    space_q <= 1'b1;
    empty_q <= 1'b1;
    head_freed <= 1'b0;
    posterior_done <= 16'd0;
  end else begin
    live <= live_next;
    space_q <= live_next < 5'd15;
    empty_q <= live_next == 5'd0;
    head_freed <= (free_pointer + {3'd0, free_now}) != (head + {3'd0, head_pop});
    if (flight_push) begin
      tail <= tail + 4'd1;
      posterior_done[tail] <= 1'b0;
    end
    if (posterior_mark)
      posterior_done[posterior_index] <= 1'b1;
    if (ldpc_unload_done)
      posterior_done[head] <= 1'b1;
    if (free_now)
      free_pointer <= free_pointer + 4'd1;
    if (head_pop)
      head <= head + 4'd1;
  end
end

always @(posedge clk) begin
  if (flight_push)
    flight[tail] <= flight_entry;
end

// The head entry is kept in a register of its own, so that the status beat and the retire state read no
// multiplexer over the list. A push into an empty list, or one that a pop empties, goes straight into it.
always @(posedge clk) begin
  if (head_pop)
    current <= (live == 5'd1) ? flight_entry : flight[head + 4'd1];
  else if (empty_q)
    current <= flight_entry;
end

// PACKER CREDITS
reg  [3:0]   credits;
reg  [3:0]   spend;

always @(*) begin
  spend = 4'd0;
  if (out_valid)
    spend = (out_op == 1'b1) ? {1'b0, out_beats} : 4'd1;
  if (ldpc_unload_issue)
    spend = spend + {2'd0, ldpc_unload_words};
  if (turbo_unload_beat)
    spend = spend + 4'd1;
end

wire [3:0]   credits_next;
reg          ldpc_allowed_q;
reg          turbo_allowed_q;

assign credits_next = credits - spend + {3'd0, out_taken};

// The unload allowances are registered from the next credit count, so they hold exactly the value that the
// count will give in their cycle.
always @(posedge clk) begin
  if (!rst_n) begin
    credits <= 4'd8;
    ldpc_allowed_q <= 1'b0;
    turbo_allowed_q <= 1'b0;
  end else begin
    credits <= credits_next;
    ldpc_allowed_q <= credits_next >= 4'd4;
    turbo_allowed_q <= credits_next >= 4'd2;
  end
end

// Credits left once the output command of the last cycle is counted, registered from the next count less
// the command that this cycle issues.
reg  [3:0]   credits_now;
wire         decisions_now;
wire [3:0]   command_beats;

always @(posedge clk) begin
  if (!rst_n)
    credits_now <= 4'd8;
  else
    credits_now <= credits_next - command_beats;
end

assign ldpc_unload_allowed = ldpc_allowed_q;
assign turbo_unload_allowed = turbo_allowed_q;

// RETIRE STATE
reg  [2:0]   state;
reg  [1:0]   cluster;
reg  [5:0]   captured_iterations;
reg          captured_parity;
wire         entry_block;
wire         entry_bank;
wire [3:0]   entry_type;
wire [3:0]   entry_outcome;
wire [15:0]  entry_tag;
wire         status_now;
wire [63:0]  status_word;

assign entry_block = retire_entry[25];
assign entry_bank = retire_entry[24];
assign entry_type = retire_entry[23:20];
assign entry_outcome = retire_entry[19:16];
assign entry_tag = retire_entry[15:0];

assign status_now = retire_valid & (credits_now >= 4'd2) & ~out_valid &
                    (((state == O_IDLE) & ~entry_block) | ((state == O_STATUS) & head_freed));
// A block dropped at its TLAST check after it was started reports the drop like any other dropped packet.
assign status_word = (entry_block & (entry_outcome == 4'd0)) ?
                     {8'd0, current_beats, 15'd0, current_bank, current_two & (current_kind == KIND_LDPC),
                      captured_parity, captured_iterations, entry_type, 4'd0, entry_tag} :
                     {31'd0, entry_bank, 8'd0, entry_type, entry_outcome, entry_tag};
assign decisions_now = (state == O_VITERBI) & cluster_decisions[cluster] & ~out_valid &
                       (credits_now >= {1'b0, current_block_beats} + 4'd1);
assign command_beats = status_now ? 4'd1 : (decisions_now ? {1'b0, current_block_beats} : 4'd0);
assign retire_pop = status_now;
assign head_pop = status_now & entry_block;

always @(posedge clk) begin
  if (!rst_n) begin
    state <= O_IDLE;
    cluster <= 2'd0;
    captured_iterations <= 6'd0;
    captured_parity <= 1'b0;
    ldpc_unload_start <= 1'b0;
    ldpc_unload_slot <= 1'b0;
    turbo_unload_start <= 1'b0;
    cluster_send <= 4'd0;
    decisions_sent <= 1'b0;
    bank_release_valid <= 1'b0;
    bank_release_index <= 1'b0;
    out_valid <= 1'b0;
    out_op <= 1'b0;
    out_status <= 64'd0;
    out_cluster <= 2'd0;
    out_beats <= 3'd0;
  end else begin
    ldpc_unload_start <= 1'b0;
    turbo_unload_start <= 1'b0;
    cluster_send <= 4'd0;
    decisions_sent <= 1'b0;
    bank_release_valid <= 1'b0;
    out_valid <= 1'b0;
    case (state)
      O_IDLE: begin
        if (retire_valid & entry_block & ~flight_empty) begin
          if ((current_kind == KIND_LDPC) & ldpc_decoded[current_slot]) begin
            state <= O_LDPC;
            ldpc_unload_start <= 1'b1;
            ldpc_unload_slot <= current_slot;
            captured_iterations <= current_slot ? ldpc_iterations_1 : ldpc_iterations_0;
            captured_parity <= ldpc_parity[current_slot];
          end
          if ((current_kind == KIND_TURBO) & posterior_done[head]) begin
            state <= (entry_outcome == 4'd0) ? O_TURBO : O_STATUS;
            turbo_unload_start <= entry_outcome == 4'd0;
            captured_iterations <= {2'd0, current_turbo_iterations};
            captured_parity <= 1'b0;
          end
          if (current_kind == KIND_VITERBI) begin
            state <= O_VITERBI;
            cluster <= 2'd0;
            captured_iterations <= 6'd0;
            captured_parity <= 1'b0;
          end
        end
      end
      O_LDPC: begin
        if (ldpc_unload_done)
          state <= O_STATUS;
      end
      O_TURBO: begin
        if (turbo_unload_done)
          state <= O_STATUS;
      end
      O_VITERBI: begin
        if (decisions_now) begin
          cluster_send[cluster] <= 1'b1;
          out_valid <= 1'b1;
          out_op <= 1'b1;
          out_cluster <= cluster;
          out_beats <= current_block_beats;
          state <= O_SENT;
        end
      end
      O_SENT: begin
        // The cluster drops its flag once the beats have left.
        if (~cluster_decisions[cluster] & ~cluster_send[cluster]) begin
          if (cluster == current_count) begin
            decisions_sent <= 1'b1;
            state <= O_STATUS;
          end else begin
            cluster <= cluster + 2'd1;
            state <= O_VITERBI;
          end
        end
      end
      O_STATUS: begin
        if (status_now)
          state <= O_IDLE;
      end
      default: state <= O_IDLE;
    endcase
    if (status_now) begin
      out_valid <= 1'b1;
      out_op <= 1'b0;
      out_status <= status_word;
      if (entry_block) begin
        bank_release_valid <= 1'b1;
        bank_release_index <= current_bank;
      end
    end
  end
end

endmodule
