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
  output reg           decoded,             // pulse: the last half-iteration has ended

  input  wire [3:0]    cluster_idle,
  input  wire          check_idle,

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
localparam S_DIVIDE = 3'd1;
localparam S_PARAM  = 3'd2;
localparam S_TAIL   = 3'd3;
localparam S_STEPS  = 3'd4;
localparam S_DRAIN  = 3'd5;
localparam S_HELD   = 3'd6;            // decoded, the check store holds the decisions

reg  [2:0]   state;
reg  [8:0]   base;
reg  [7:0]   length;
reg  [12:0]  f1;
reg  [12:0]  f2;
reg  [3:0]   iterations;
reg  [4:0]   half;                   // half-iteration, odd ones interleaved

wire [4:0]   window_mask;
wire [12:0]  size;
wire         interleaved;
wire         last_half;
wire [1:0]   tail_cluster;

assign window_mask = (5'd1 << perm_windows) - 5'd1;
assign size = {5'd0, length} << perm_windows;
assign interleaved = half[0];
assign last_half = half == {iterations, 1'b0} - 5'd1;
assign tail_cluster = window_mask[4:3];

// SETUP DIVISION
// g(0) = f1 + f2 and h = 2 f2, both reduced mod K, in window and offset form (v = b L + o).
reg  [13:0]  divide_value;
reg  [13:0]  trial;                  // L shifted to the quotient bit of the cycle
reg  [5:0]   divide_quotient;
reg  [2:0]   divide_bit;
reg          divide_second;
reg  [4:0]   g_window;
reg  [7:0]   g_offset;
reg  [4:0]   h_window;
reg  [7:0]   h_offset;
wire [13:0]  divide_trial;
wire         divide_fits;
wire [13:0]  divide_rest;
wire [13:0]  first_value;
wire [13:0]  second_value;

assign divide_trial = trial;
assign divide_fits = divide_value >= divide_trial;
assign divide_rest = divide_value - divide_trial;
assign first_value = {1'b0, f1} + {1'b0, f2};
assign second_value = {f2, 1'b0};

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
// first step of sub-block 1 comes at least two cycles after the last of sub-block 0.
reg  [7:0]   step;
reg  [1:0]   gap;
reg  [4:0]   drain_count;
reg  [3:0]   idle_count;
wire [7:0]   sub_step;
wire         sub_first;
wire         sub_last;
wire         step_now;

assign sub_step = {2'd0, step[5:0]};
assign sub_first = step[5:0] == 6'd0;
assign sub_last = (step[5:0] == 6'd63) | (step == length - 8'd1);
assign step_now = (state == S_STEPS) & (gap == 2'd0) & ((step[7:6] == 2'd0) | ~now[0]);

always @(posedge clk) begin
  if (!rst_n) begin
    state <= S_IDLE;
    half <= 5'd0;
    step <= 8'd0;
    gap <= 2'd0;
    drain_count <= 5'd0;
    idle_count <= 4'd0;
    decoded <= 1'b0;
    divide_bit <= 3'd0;
    divide_second <= 1'b0;
    perm_square <= 5'd0;
    perm_windows <= 3'd0;
  end else begin
    decoded <= 1'b0;
    case (state)
      S_IDLE: begin
        if (start_valid & start_ready) begin
          state <= S_DIVIDE;
          divide_bit <= 3'd5;
          divide_second <= 1'b0;
          half <= 5'd0;
          perm_square <= start_square;
          perm_windows <= start_window_log2;
        end
      end
      S_DIVIDE: begin
        divide_bit <= divide_bit - 3'd1;
        if (divide_bit == 3'd0) begin
          divide_bit <= 3'd5;
          divide_second <= 1'b1;
          if (divide_second)
            state <= S_PARAM;
        end
      end
      S_PARAM: begin
        state <= S_TAIL;
      end
      S_TAIL: begin
        if (~now[0]) begin
          state <= S_STEPS;
          step <= 8'd0;
          gap <= 2'd1;
        end
      end
      S_STEPS: begin
        if (gap != 2'd0)
          gap <= gap - 2'd1;
        if (step_now) begin
          step <= step + 8'd1;
          if (step == length - 8'd1) begin
            state <= S_DRAIN;
            drain_count <= 5'd12;
            idle_count <= 4'd0;
          end else if ((step[7:6] == 2'd0) & (step[5:0] == 6'd63)) begin
            gap <= 2'd2;
          end
        end
      end
      S_DRAIN: begin
        if (drain_count != 5'd0)
          drain_count <= drain_count - 5'd1;
        if ((cluster_idle == 4'b1111) & check_idle)
          idle_count <= (idle_count == 4'd8) ? idle_count : idle_count + 4'd1;
        else
          idle_count <= 4'd0;
        if ((drain_count == 5'd0) & (idle_count == 4'd8)) begin
          if (last_half) begin
            state <= S_HELD;
            decoded <= 1'b1;
          end else begin
            half <= half + 5'd1;
            state <= S_TAIL;
          end
        end
      end
      S_HELD: begin
        if (unload_done)
          state <= S_IDLE;
      end
      default: state <= S_IDLE;
    endcase
  end
end

assign start_ready = state == S_IDLE;

always @(posedge clk) begin
  if (start_valid & start_ready) begin
    base <= start_base;
    length <= start_length;
    f1 <= start_f1;
    f2 <= start_f2;
  end
end

// The iteration count has a reset because the bank's turbo info carries the last-half flag while idle.
always @(posedge clk) begin
  if (!rst_n)
    iterations <= 4'd0;
  else if (start_valid & start_ready)
    iterations <= start_iterations;
end

// Division and the step map registers.
// Restoring division, one quotient bit a cycle from bit 5 down.
always @(posedge clk) begin
  if ((state == S_IDLE) & start_valid) begin
    divide_value <= {1'b0, start_f1} + {1'b0, start_f2};
    divide_quotient <= 6'd0;
    trial <= {1'b0, start_length, 5'd0};
  end else if (state == S_DIVIDE) begin
    trial <= (divide_bit == 3'd0) ? {1'b0, length, 5'd0} : {1'b0, trial[13:1]};
    if (divide_fits) begin
      divide_value <= divide_rest;
      divide_quotient[divide_bit] <= 1'b1;
    end
    if (divide_bit == 3'd0) begin
      if (~divide_second) begin
        g_window <= (divide_quotient[4:0] | (divide_fits ? 5'd1 : 5'd0)) & window_mask;
        g_offset <= divide_fits ? divide_rest[7:0] : divide_value[7:0];
        divide_value <= second_value;
        divide_quotient <= 6'd0;
      end else begin
        h_window <= (divide_quotient[4:0] | (divide_fits ? 5'd1 : 5'd0)) & window_mask;
        h_offset <= divide_fits ? divide_rest[7:0] : divide_value[7:0];
      end
    end
  end
end

always @(posedge clk) begin
  if ((state == S_TAIL) & ~now[0]) begin
    pi_window <= 5'd0;
    pi_offset <= 8'd0;
    step_window <= g_window;
    step_offset <= g_offset;
    linear <= f1[4:0] & window_mask;
    linear_step <= {f2[3:0], 1'b0} & window_mask;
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

assign param_valid = (state == S_DIVIDE) & divide_second & (divide_bit == 3'd0) | (state == S_PARAM);
assign param_select = (state == S_PARAM) ? 4'd3 : 4'd2;

// COMMANDS
wire         tail_now;
wire         even_step;
wire         pair_second;
wire [8:0]   input_word;
wire [8:0]   parity_word;
wire [8:0]   tail_word;
wire [8:0]   read_word;
wire [7:0]   half_length;

assign tail_now = (state == S_TAIL) & ~now[0];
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

// DECISION UNLOAD
reg          unloading;
reg  [7:0]   unload_row;
wire         unload_now;
wire [6:0]   bits_before;
wire         beat_first_row;

assign bits_before = {1'b0, unload_row[5:0]} << perm_windows;
assign beat_first_row = bits_before[5:0] == 6'd0;
assign unload_now = unloading & (unload_allowed | ~beat_first_row);
assign unload_beat = unload_now & beat_first_row;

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
      if (unload_row == length - 8'd1) begin
        unloading <= 1'b0;
        unload_done <= 1'b1;
      end
    end
  end
end

assign check_op = unload_now ? 3'd4 : (step_now ? 3'd3 : 3'd0);
assign check_address = unload_now ? unload_row : step_row;
// Side bit 2 gives zero a priori values in the first natural half, bit 1 marks the unload's last row.
assign check_side = unload_now ? {1'b0, unload_row == length - 8'd1, 1'b0} : {(half == 5'd0), 2'b00};

endmodule
