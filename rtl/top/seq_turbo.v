// Turbo half-iterations: step timetable, QPP window map per step, tail words and the decision unload.
module seq_turbo (
  input  wire          clk,
  input  wire          rst_n,
  input  wire [11:0]   now,

  input  wire          start_valid,
  output wire          start_ready,
  input  wire [8:0]    start_base,
  input  wire [7:0]    start_length,        // L
  input  wire [2:0]    start_window_log2,
  input  wire [12:0]   start_f1,
  input  wire [12:0]   start_f2,
  input  wire [3:0]    start_iterations,
  input  wire [4:0]    start_square,
  input  wire [25:0]   start_map,           // g(0) and h in window and offset form, from the settings
  input  wire          start_loaded,        // the block's last word is in the ring
  input  wire          start_dropped,       // the block was dropped at its TLAST check
  input  wire          block_loaded,        // pulse: the last word of the started block is in the ring
  input  wire          block_abandon,       // pulse: the started block was dropped at its TLAST check
  output reg           decoded,             // pulse: the last result of the block is written
  output reg           last_step,           // pulse: the block's last step command
  output wire          idle,                // no block is decoded

  input  wire          unload_start,
  input  wire          unload_allowed,      // the packer has a credit
  output wire          unload_beat,         // a credit is taken
  output reg           unload_done,

  output wire          param_valid,
  output wire [3:0]    param_select,
  output wire [127:0]  param_data,          // 32 bits a cluster

  output wire          post_valid,
  output wire [1:0]    post_read,
  output wire [7:0]    post_row_0,
  output wire [7:0]    post_row_1,
  output wire          post_first_group,
  output wire [5:0]    post_rotation,
  output wire [1:0]    post_target,
  output wire [11:0]   post_side_0,
  output wire [19:0]   turbo_info,
  output wire [2:0]    check_op,
  output wire [7:0]    check_address,
  output wire [2:0]    check_side,
  output reg  [4:0]    perm_square,
  output reg  [2:0]    perm_windows
);

localparam S_IDLE   = 3'd0;
localparam S_PARAM  = 3'd2;
localparam S_WAIT   = 3'd3;            // the fixed turnaround before a half-iteration
localparam S_STEPS  = 3'd4;
localparam S_LENGTH = 3'd5;            // register 2 waits for the turnaround

reg  [2:0]   state;
reg  [8:0]   base;
reg  [7:0]   length;
reg  [4:0]   f1;                     // f1 mod 32, the linear part of the window map
reg  [3:0]   f2;                     // f2 mod 16
reg  [3:0]   iterations;
reg  [4:0]   half;                   // half-iteration, odd ones interleaved

wire [4:0]   window_mask;
wire         interleaved;
wire         last_half;
wire [1:0]   tail_cluster;

assign window_mask = (5'd1 << perm_windows) - 5'd1;
assign interleaved = half[0];
assign last_half = half == {iterations, 1'b0} - 5'd1;
assign tail_cluster = window_mask[4:3];

// MAP CONSTANTS
// g(0) = f1 + f2 and h = 2 f2, both reduced mod K, in window and offset form (v = b L + o). The
// configuration decoder divides when the settings commit.
reg  [4:0]   g_window;
reg  [7:0]   g_offset;
reg  [4:0]   h_window;
reg  [7:0]   h_offset;

// STEP MAP STATE
reg  [4:0]   pi_window;
reg  [7:0]   pi_offset;
reg  [4:0]   step_window;
reg  [7:0]   step_offset;
reg  [4:0]   linear;
reg  [4:0]   linear_step;
wire [8:0]   pi_sum;
wire         pi_carry;
wire [8:0]   g_sum;
wire         g_carry;

assign pi_sum = {1'b0, pi_offset} + {1'b0, step_offset};
assign pi_carry = pi_sum >= {1'b0, length};
assign g_sum = {1'b0, step_offset} + {1'b0, h_offset};
assign g_carry = g_sum >= {1'b0, length};

// STEP TIMETABLE
// Sub-block 0 runs at one step a cycle from an even cycle, every later step takes an even cycle, and the
// first step of sub-block 1 comes at least two cycles after the last of sub-block 0. A half-iteration starts
// at the first even cycle that is m + 20 cycles or more after the last step of the one before, where
// m = min(L, 64) bounds the backward steps still to come then. L below 14 counts as 14, because a
// half-iteration of one sub-block waits for the fill of its initial metrics, which the cluster starts with
// the first forward step.
reg  [7:0]   step;
reg  [1:0]   gap;
reg  [7:0]   turn;                   // cycles left of the fixed turnaround
reg  [7:0]   decode_count;
reg          decoding;               // the results of the last half-iteration are on their way
reg          held;                   // a decoded block waits for its unload
reg  [7:0]   held_length;
reg          loaded;                 // the block's tail word is in the ring
reg          abandon_pending;
wire         abandon_now;
reg          tail_pending;
reg          tail_hold;              // the cycle after a tail word takes no step
reg  [2:0]   tail_age;               // cycles since the tail word, up to 4
wire [7:0]   backward_span;
wire [7:0]   sub_step;
wire         sub_first;
wire         sub_last;
wire         tail_now;
wire         step_due;
wire         step_now;
wire         step_final;
wire         last_ok;
wire         block_ok;
wire         row_ok;
wire         start_go;
wire         length_go;
reg          unloading;
reg  [7:0]   unload_row;
reg  [7:0]   backward_left;          // backward steps that the cluster has still to take

assign backward_span = (length > 8'd64) ? 8'd64 : (length < 8'd14) ? 8'd14 : length;
assign sub_step = {2'd0, step[5:0]};
assign sub_first = step[5:0] == 6'd0;
assign sub_last = (step[5:0] == 6'd63) | (step == length - 8'd1);
assign step_final = step == length - 8'd1;

// The tail word goes two cycles before the half's first step when the block is loaded by then. Otherwise it
// goes at the first even edge after the load that precedes an even step and follows a cycle without a step
// command, and the steps wait for it. A step commanded in the cycle before would meet it in the bank's output
// register, and between an even step and the odd step after it the bank keeps the odd step's posterior word
// in the read register that the tail word's read reloads. The half's last even step waits for the tail word,
// and its last step comes at least four cycles after it.
reg          step_last_cycle;
wire         tail_ready;
wire         step_last_even;

assign step_last_even = ~step[0] & ({1'b0, step} + 9'd2 >= {1'b0, length});
assign tail_ready = tail_pending & loaded & (((state == S_WAIT) & (turn <= 8'd2)) | ((state == S_STEPS) & ~step[0]));
assign tail_now = tail_ready & ~now[0] & ~step_last_cycle;
assign last_ok = ~(step_last_even & tail_pending) & (~step_final | tail_age[2]);

// The last step of a block waits while the block before still waits for its unload, so that at most one
// decoded block waits and the unload that the holds count is always the oldest block's.
assign block_ok = ~(step_final & last_half & held);

// While the block before waits for its unload or is unloaded, the last step of a sub-block waits until the
// unload has read every row of that sub-block, because the backward pass that follows writes them.
assign row_ok = ~(held & sub_last & (~unloading | (unload_row <= step)));

// A held step keeps its phase: step t of sub-block 0 takes a cycle of t's parity, every later one an even cycle.
assign step_due = (state == S_STEPS) & (gap == 2'd0) & (now[0] == ((step[7:6] == 2'd0) & step[0]));
assign step_now = step_due & ~tail_ready & ~tail_hold & last_ok & row_ok & block_ok;
assign start_go = (state == S_WAIT) & (turn <= 8'd1) & now[0];
// Register 2 of a new block ends the cluster's half-iteration, so it is written only after the last backward
// step of the block before.
assign length_go = (state == S_LENGTH) & (turn <= 8'd8);

always @(posedge clk) begin
  if (!rst_n) begin
    state <= S_IDLE;
    half <= 5'd0;
    step <= 8'd0;
    gap <= 2'd0;
    turn <= 8'd0;
    decode_count <= 8'd0;
    decoding <= 1'b0;
    decoded <= 1'b0;
    last_step <= 1'b0;
    held <= 1'b0;
    loaded <= 1'b0;
    abandon_pending <= 1'b0;
    tail_pending <= 1'b0;
    tail_hold <= 1'b0;
    step_last_cycle <= 1'b0;
    tail_age <= 3'd0;
    perm_square <= 5'd0;
    perm_windows <= 3'd0;
  end else begin
    decoded <= 1'b0;
    last_step <= 1'b0;
    tail_hold <= tail_now;
    step_last_cycle <= step_now;
    if (turn != 8'd0)
      turn <= turn - 8'd1;
    if (tail_now)
      tail_age <= 3'd0;
    else if (~tail_age[2])
      tail_age <= tail_age + 3'd1;
    if (tail_now)
      tail_pending <= 1'b0;
    if (block_loaded)
      loaded <= 1'b1;
    if (decoding) begin
      decode_count <= decode_count - 8'd1;
      if (decode_count == 8'd1) begin
        decoding <= 1'b0;
        decoded <= 1'b1;
      end
    end
    if (unload_done)
      held <= 1'b0;
    if (block_abandon)
      abandon_pending <= 1'b1;
    case (state)
      S_IDLE: begin
        if (start_valid & start_ready & start_dropped) begin
          last_step <= 1'b1;
          decoding <= 1'b1;
          decode_count <= 8'd2;
        end else if (start_valid & start_ready) begin
          state <= S_LENGTH;
          half <= 5'd0;
          perm_square <= start_square;
          perm_windows <= start_window_log2;
          loaded <= start_loaded | block_loaded;
          abandon_pending <= 1'b0;
          tail_pending <= 1'b1;
        end
      end
      S_LENGTH: begin
        if (length_go)
          state <= S_PARAM;
      end
      S_PARAM: begin
        state <= S_WAIT;
      end
      S_WAIT: begin
        if (start_go) begin
          state <= S_STEPS;
          step <= 8'd0;
          gap <= 2'd0;
        end
      end
      S_STEPS: begin
        if (gap != 2'd0)
          gap <= gap - 2'd1;
        if (step_now) begin
          step <= step + 8'd1;
          if (step_final) begin
            turn <= backward_span + 8'd19;
            if (last_half) begin
              state <= S_IDLE;
              decoding <= 1'b1;
              decode_count <= backward_span + 8'd21;
              last_step <= 1'b1;
              held <= 1'b1;
              held_length <= length;
            end else begin
              state <= S_WAIT;
              half <= half + 5'd1;
              tail_pending <= 1'b1;
            end
          end else if ((step[7:6] == 2'd0) & (step[5:0] == 6'd63)) begin
            gap <= 2'd2;
          end
        end
      end
      default: state <= S_IDLE;
    endcase
    if (abandon_now) begin
      state <= S_IDLE;
      abandon_pending <= 1'b0;
      tail_pending <= 1'b0;
      turn <= backward_span + 8'd19;
      last_step <= 1'b1;
      decoding <= 1'b1;
      decode_count <= backward_span + 8'd21;
    end
  end
end

// A block dropped at its TLAST check after it started sends no further command. Its words are freed one
// fixed turnaround later, once the block before has freed its own, and the next block starts then.
assign abandon_now = (block_abandon | abandon_pending) & ~decoding & (state != S_IDLE);

// A turbo block with the window count of a decoded block that waits for its unload may start beside the
// unload, also before its own TLAST check. Any other waits for the unload, and for its TLAST check. A block
// dropped at that check before its dispatch only frees its words.
assign start_ready = (state == S_IDLE) & ~(start_dropped & decoding) &
                     (start_dropped | (held ? (start_window_log2 == perm_windows) : start_loaded));
assign idle = (state == S_IDLE) & ~decoding;

always @(posedge clk) begin
  if (start_valid & start_ready) begin
    base <= start_base;
    length <= start_length;
    f1 <= start_f1[4:0];
    f2 <= start_f2[3:0];
  end
end

// The iteration count has a reset because the bank's turbo info carries the last-half flag while idle.
always @(posedge clk) begin
  if (!rst_n)
    iterations <= 4'd0;
  else if (start_valid & start_ready)
    iterations <= start_iterations;
end

always @(posedge clk) begin
  if (start_valid & start_ready) begin
    g_window <= start_map[4:0];
    g_offset <= start_map[12:5];
    h_window <= start_map[17:13];
    h_offset <= start_map[25:18];
  end
end

always @(posedge clk) begin
  if (start_go) begin
    pi_window <= 5'd0;
    pi_offset <= 8'd0;
    step_window <= g_window;
    step_offset <= g_offset;
    linear <= f1 & window_mask;
    linear_step <= {f2, 1'b0} & window_mask;
  end else if (step_now) begin
    pi_offset <= pi_carry ? pi_sum[7:0] - length : pi_sum[7:0];
    pi_window <= (pi_window + step_window + {4'd0, pi_carry}) & window_mask;
    step_offset <= g_carry ? g_sum[7:0] - length : g_sum[7:0];
    step_window <= (step_window + h_window + {4'd0, g_carry}) & window_mask;
    linear <= (linear + linear_step) & window_mask;
  end
end

// PARAMETERS
// Register 2: L and log2 W. Register 3, per cluster: it holds window 0 [0], it holds window W - 1 [1]. The
// clusters are identical and do not know their own index, so each is told its role.
wire [31:0]  param_cluster [0:3];

genvar c;
generate
  for (c = 0; c < 4; c = c + 1) begin : g_param
    wire holds_first = c == 0;
    wire holds_last = tail_cluster == c;
    assign param_cluster[c] = (state == S_PARAM) ? {30'd0, holds_last, holds_first} : {21'd0, perm_windows, length};
    assign param_data[32 * c +: 32] = param_cluster[c];
  end
endgenerate

assign param_valid = length_go | (state == S_PARAM);
assign param_select = (state == S_PARAM) ? 4'd3 : 4'd2;

// COMMANDS
wire         even_step;
wire         pair_second;
wire [8:0]   input_word;
wire [8:0]   parity_word;
wire [8:0]   tail_word;
wire [8:0]   read_word;
wire [7:0]   half_length;

assign even_step = step_now & ~step[0];
assign half_length = {1'b0, length[7:1]} + {7'd0, length[0]};
assign input_word = base + {1'b0, step};
assign parity_word = base + {1'b0, length} + {2'd0, step[7:1]};
assign tail_word = base + {1'b0, length} + {1'b0, half_length};
assign pair_second = (step + 8'd1) != length;
assign read_word = tail_now ? tail_word : (interleaved ? parity_word : input_word);

assign post_valid = tail_now | even_step;
assign post_read = tail_now ? (read_word[0] ? 2'b10 : 2'b01) :
                   interleaved ? (read_word[0] ? 2'b10 : 2'b01) :
                   {pair_second, 1'b1};
assign post_row_0 = read_word[8:1];
assign post_row_1 = read_word[8:1];
assign post_first_group = (tail_now | interleaved) ? read_word[0] : 1'b0;
// The tail's first 16 LLRs go to the cluster of window W - 1: rotation (64 - 16 c) mod 64.
assign post_rotation = tail_now ? {2'd0 - tail_cluster, 4'd0} : 6'd0;
assign post_target = (interleaved & ~tail_now) ? 2'd2 : 2'd0;
assign post_side_0 = {8'd0, interleaved, sub_last & ~tail_now, sub_first & ~tail_now, 1'b1};

wire [7:0]   step_row;

assign step_row = interleaved ? pi_offset : step;
assign turbo_info = tail_now ? {1'b1, last_half, 18'd0} :
                    {1'b0, last_half, (interleaved ? pi_window : 5'd0), (interleaved ? linear : 5'd0), step_row};

// RESULT WRITES
// The cluster takes a backward step in every cycle without a forward input while backward work is pending,
// so the sequencer follows its timetable: each sub-block's steps become pending at its last step, and one is
// taken in every cycle without a step command. The first pass also waits for its initial metrics, which the
// cluster fills from the half's first step on, so a half of fewer than 14 steps starts it 14 cycles after
// that step.
localparam RESULT_MARK = 18;          // a step taken in cycle f is written at edge f + 21, a read of cycle c samples at c + 2

reg  [RESULT_MARK:0] result_marks;
reg  [3:0]   fill_wait;
wire         backward_now;

assign backward_now = (backward_left != 8'd0) & ~step_now & (fill_wait == 4'd0);

always @(posedge clk) begin
  if (!rst_n) begin
    backward_left <= 8'd0;
    fill_wait <= 4'd0;
    result_marks <= {(RESULT_MARK + 1){1'b0}};
  end else begin
    result_marks <= {result_marks[RESULT_MARK-1:0], backward_now};
    if (step_now & (step == 8'd0))
      fill_wait <= 4'd13;
    else if (fill_wait != 4'd0)
      fill_wait <= fill_wait - 4'd1;
    if (step_now & sub_last)
      backward_left <= backward_left + sub_step + 8'd1;
    else if (backward_now)
      backward_left <= backward_left - 8'd1;
  end
end

// The bank writes a result at the first edge without a read, so a step of a later half that reads its a
// priori values moves the result of its edge to the next one. The sequencer counts the results that wait in
// the bank's queue the same way, and the unload reads only at an edge with none waiting or arriving.
reg  [2:0]   results_waiting;
wire [2:0]   results_due;
wire         step_reads;
wire         result_written;

assign results_due = results_waiting + {2'd0, result_marks[RESULT_MARK]};
assign step_reads = step_now & (half != 5'd0);
assign result_written = (results_due != 3'd0) & ~step_reads;

always @(posedge clk) begin
  if (!rst_n)
    results_waiting <= 3'd0;
  else
    results_waiting <= results_due - {2'd0, result_written};
end

// DECISION UNLOAD
// The unload of a decoded block may run beside the first half-iteration of the next one.
wire         unload_now;
wire         unload_last;
wire [6:0]   bits_before;
wire         beat_first_row;

assign bits_before = {1'b0, unload_row[5:0]} << perm_windows;
assign beat_first_row = bits_before[5:0] == 6'd0;
// A step of a later half reads its a priori values, so the unload leaves its cycle to it. A long unload can
// reach the later halves of a short block. A tail word command carries no check store operation, so the
// unload also leaves the tail word's cycle.
assign unload_now = unloading & (unload_allowed | ~beat_first_row) & (results_due == 3'd0) & ~step_reads &
                    ~tail_now;
assign unload_beat = unload_now & beat_first_row;
assign unload_last = unload_row == held_length - 8'd1;

always @(posedge clk) begin
  if (!rst_n) begin
    unloading <= 1'b0;
    unload_row <= 8'd0;
    unload_done <= 1'b0;
  end else begin
    unload_done <= 1'b0;
    if (unload_start) begin
      unloading <= 1'b1;
      unload_row <= 8'd0;
    end else if (unload_now) begin
      unload_row <= unload_row + 8'd1;
      if (unload_last) begin
        unloading <= 1'b0;
        unload_done <= 1'b1;
      end
    end
  end
end

// A step of a first natural half reads nothing, so a step and an unload read share a cycle as command 5.
assign check_op = step_now ? (unload_now ? 3'd5 : 3'd3) : (unload_now ? 3'd4 : 3'd0);
assign check_address = unload_now ? unload_row : step_row;
// Side bit 2 gives zero a priori values in the first natural half, bit 1 marks the unload's last row.
assign check_side = {step_now & (half == 5'd0), unload_now & unload_last, 1'b0};

endmodule
