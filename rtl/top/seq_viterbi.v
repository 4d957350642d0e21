// Viterbi runs: cluster parameters, then the group's words in run order at the clusters' step rate.
module seq_viterbi (
  input  wire          clk,
  input  wire          rst_n,
  input  wire [11:0]   now,

  input  wire          start_valid,
  output wire          start_ready,
  input  wire [8:0]    start_base,
  input  wire [8:0]    start_length,        // N
  input  wire [7:0]    start_wrap,          // W
  input  wire          start_rate_third,
  input  wire [6:0]    start_g0,
  input  wire [6:0]    start_g1,
  input  wire [6:0]    start_g2,
  input  wire [1:0]    start_count,         // blocks in the group minus one
  input  wire          decisions_sent,      // the output unit sent the decisions of the oldest unsent run
  output wire          run_done,            // the last word of a run has been read

  output wire          param_valid,
  output wire [3:0]    param_select,
  output wire [127:0]  param_data,          // 32 bits a cluster

  output wire          post_valid,
  output wire [7:0]    post_row,
  output wire          post_group,
  output wire [11:0]   post_side
);

localparam S_IDLE   = 2'd0;
localparam S_PARAM  = 2'd1;
localparam S_WORDS  = 2'd2;

reg  [1:0]   state;
reg          set;                         // survivor macro and parameter set of the run
reg  [1:0]   unsent;                      // runs whose decisions are not yet sent
reg          param_step;
reg  [8:0]   base;
reg  [8:0]   length;
reg  [7:0]   wrap;
reg          rate_third;
reg  [20:0]  generators;
reg  [1:0]   count_q;

// RUN POSITION
// Segments: steps N - W to N - 1, then 0 to N - 1, then 0 to W - 1.
reg  [1:0]   segment;
reg  [8:0]   step;                        // next step to send
reg  [8:0]   segment_end;
reg  [11:0]   due;                        // ideal cycle of the next word
reg          first_word;

reg  [5:0]   word_index;
reg  [2:0]   first_in_word;

// Word and position of step N - W: (N - W) div 5 = floor((N - W) x 205 / 1024), exact below 1024.
reg  [8:0]   wrap_start;
wire [16:0]  wrap_fifth;
wire [5:0]   wrap_word;
wire [8:0]   wrap_word_start;
wire [2:0]   wrap_first;

assign wrap_fifth = {wrap_start, 7'd0} + {1'b0, wrap_start, 6'd0} + {4'd0, wrap_start, 3'd0} +
                    {5'd0, wrap_start, 2'd0} + {8'd0, wrap_start};
assign wrap_word = rate_third ? wrap_fifth[15:10] : wrap_start[8:3];
assign wrap_word_start = rate_third ? ({3'd0, wrap_word} + {1'b0, wrap_word, 2'd0}) : {wrap_word, 3'd0};
assign wrap_first = wrap_start[2:0] - wrap_word_start[2:0];

wire [3:0]   per_word;
wire [3:0]   room;
wire [8:0]   left;
wire [3:0]   count;
wire         last_in_segment;
wire         last_word;
wire         send;
wire [11:0]  lateness;

assign per_word = rate_third ? 4'd5 : 4'd8;
assign room = per_word - {1'b0, first_in_word};
assign left = segment_end - step;
assign count = (left < {5'd0, room}) ? left[3:0] : room;
assign last_in_segment = (step + {5'd0, count}) == segment_end;
assign last_word = last_in_segment & (segment == 2'd2);

// A word goes at the last read edge not after its ideal cycle, so it is at most one cycle early. A word sent
// late delays the cluster's steps, so the next ideal cycle counts from the send and not from the late due.
assign lateness = now - due;
assign send = (state == S_WORDS) & ~now[0] & (~lateness[11] | (lateness == 12'hfff));

assign start_ready = (state == S_IDLE) & (unsent != 2'd2);

// A run's first word is due no earlier than the ideal cycle after the last step of the run before, whose
// words the clusters may still hold. Due follows now while idle to keep the 12-bit compare in range.
wire [11:0]  start_due;
wire [11:0]  backlog;

assign start_due = now + 12'd2;
assign backlog = due - start_due;

always @(posedge clk) begin
  if (!rst_n) begin
    state <= S_IDLE;
    set <= 1'b0;
    param_step <= 1'b0;
    segment <= 2'd0;
    step <= 9'd0;
    segment_end <= 9'd0;
    due <= 12'd0;
    first_word <= 1'b0;
  end else begin
    case (state)
      S_IDLE: begin
        if (start_valid & start_ready) begin
          state <= S_PARAM;
          param_step <= 1'b0;
        end
        if (~lateness[11])
          due <= now;
      end
      S_PARAM: begin
        param_step <= 1'b1;
        if (param_step) begin
          state <= S_WORDS;
          segment <= 2'd0;
          step <= wrap_start;
          segment_end <= length;
          word_index <= wrap_word;
          first_in_word <= wrap_first;
          due <= backlog[11] ? start_due : due;
          first_word <= 1'b1;
        end
      end
      S_WORDS: begin
        if (send) begin
          first_word <= 1'b0;
          due <= (lateness[11] ? due : now) + {8'd0, count};
          if (last_in_segment) begin
            segment <= segment + 2'd1;
            step <= 9'd0;
            word_index <= 6'd0;
            first_in_word <= 3'd0;
            segment_end <= (segment == 2'd0) ? length : {1'b0, wrap};
            if (segment == 2'd2) begin
              state <= S_IDLE;
              set <= ~set;
            end
          end else begin
            step <= step + {5'd0, count};
            word_index <= word_index + 6'd1;
            first_in_word <= 3'd0;
          end
        end
      end
      default: state <= S_IDLE;
    endcase
  end
end

always @(posedge clk) begin
  if (start_valid & start_ready) begin
    base <= start_base;
    length <= start_length;
    wrap <= start_wrap;
    rate_third <= start_rate_third;
    generators <= {start_g2, start_g1, start_g0};
    count_q <= start_count;
    wrap_start <= start_length - {1'b0, start_wrap};
  end
end

// Two runs at most hold decisions: the one in the other survivor macro must be sent before its macro is reused.
always @(posedge clk) begin
  if (!rst_n)
    unsent <= 2'd0;
  else if ((start_valid & start_ready) & ~decisions_sent)
    unsent <= unsent + 2'd1;
  else if (~(start_valid & start_ready) & decisions_sent)
    unsent <= unsent - 2'd1;
end

assign run_done = send & last_word;

// PARAMETERS
assign param_valid = state == S_PARAM;
assign param_select = {set, 2'b00, param_step};
// Register 0 bit 24 tells a cluster whether it has a block in the group.
genvar c;
generate
  for (c = 0; c < 4; c = c + 1) begin : g_param
    wire takes_part;
    assign takes_part = c <= count_q;
    assign param_data[32 * c +: 32] = param_step ?
                                      {1'b0, generators[20:14], 1'b0, generators[13:7], 1'b0, generators[6:0], 7'd0, rate_third} :
                                      {7'd0, takes_part, wrap, 7'd0, length};
  end
endgenerate

// WORD COMMAND
wire [8:0]   word_address;

assign word_address = base + {3'd0, word_index};
assign post_valid = send;
assign post_row = word_address[8:1];
assign post_group = word_address[0];
assign post_side = {1'b0, count, first_in_word, set, last_word, first_word, 1'b1};

endmodule
