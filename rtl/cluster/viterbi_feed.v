// Two-word input queue that hands the Viterbi trellis one step of code LLRs a cycle.
module viterbi_feed (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         word_valid,
  input  wire [127:0] word,
  input  wire         word_first,     // first word of a run
  input  wire         word_last,      // last word of a run
  input  wire         word_slot,
  input  wire [2:0]   word_start,     // first valid step in the word
  input  wire [3:0]   word_count,     // valid steps, 1 to 8
  input  wire         word_rate,      // rate 1/3 in the parameter set of the word's run
  input  wire [20:0]  word_generator, // g2, g1, g0 of that set
  output reg          step_valid,
  output reg  [23:0]  step_llr,       // code bits 2, 1, 0
  output reg          step_first,     // first step of a run
  output reg          step_last,      // last step of a run
  output reg          step_slot,
  output reg          step_rate,      // rate and generators of the step's run
  output reg  [20:0]  step_generator
);

reg  [127:0] word_q [0:1];
reg  [2:0]   start_q [0:1];
reg  [3:0]   count_q [0:1];
reg  [1:0]   first_q;
reg  [1:0]   last_q;
reg  [1:0]   slot_q;
reg  [1:0]   rate_q;
reg  [20:0]  generator_q [0:1];
reg  [1:0]   full;
reg  [8:0]   head_copy;          // copies of head for the word slices and the entry fields
reg          tail;
reg  [2:0]   position;           // step within the head word
reg  [3:0]   remaining;          // steps left in the head word
wire         head_full;
wire         head_done;
wire         head_begin;
wire [127:0] head_word;
wire [2:0]   current;
wire         rate_third;
reg  [23:0]  selected;

assign head_full = full[head_copy[8]];
assign head_begin = (remaining == 4'd0);
assign current = head_begin ? start_q[head_copy[8]] : position;
assign head_done = head_full & (head_begin ? (count_q[head_copy[8]] == 4'd1) : (remaining == 4'd1));
assign rate_third = rate_q[head_copy[8]];

genvar slice;
generate
  for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice
    assign head_word[slice*16 +: 16] = head_copy[slice] ? word_q[1][slice*16 +: 16] : word_q[0][slice*16 +: 16];
  end
endgenerate

// QUEUE
// The sequencer spaces the words so that at most two wait here. A word can arrive in the cycle in which the
// head word takes its last step, into the entry that step frees, so the set comes after the clear.
always @(posedge clk) begin
  if (!rst_n) begin
    full <= 2'b00;
    head_copy <= 9'd0;
    tail <= 1'b0;
  end else begin
    if (word_valid) begin
      tail <= ~tail;
    end
    if (head_done) begin
      head_copy <= ~head_copy;
    end
    if (head_done)
      full[head_copy[8]] <= 1'b0;
    if (word_valid)
      full[tail] <= 1'b1;
  end
end

always @(posedge clk) begin
  if (word_valid) begin
    word_q[tail] <= word;
    start_q[tail] <= word_start;
    count_q[tail] <= word_count;
    first_q[tail] <= word_first;
    last_q[tail] <= word_last;
    slot_q[tail] <= word_slot;
    rate_q[tail] <= word_rate;
    generator_q[tail] <= word_generator;
  end
end

// STEP POINTER
always @(posedge clk) begin
  if (!rst_n) begin
    position <= 3'd0;
    remaining <= 4'd0;
  end else if (head_full) begin
    position <= current + 3'd1;
    remaining <= head_done ? 4'd0 : (head_begin ? count_q[head_copy[8]] - 4'd1 : remaining - 4'd1);
  end
end

// STEP SELECT
// Rate 1/3 words hold five steps, so positions 5 to 7 select nothing.
always @(*) begin
  if (rate_third) begin
    case (current)
      3'd0:    selected = head_word[23:0];
      3'd1:    selected = head_word[47:24];
      3'd2:    selected = head_word[71:48];
      3'd3:    selected = head_word[95:72];
      3'd4:    selected = head_word[119:96];
      default: selected = 24'd0;
    endcase
  end else begin
    selected = {8'd0, head_word[current*16 +: 16]};
  end
end

always @(posedge clk) begin
  if (!rst_n) begin
    step_valid <= 1'b0;
    step_first <= 1'b0;
    step_last <= 1'b0;
    step_slot <= 1'b0;
  end else begin
    step_valid <= head_full;
    step_first <= head_full & head_begin & first_q[head_copy[8]];
    step_last <= head_done & last_q[head_copy[8]];
    step_slot <= slot_q[head_copy[8]];
  end
end

always @(posedge clk) begin
  step_llr <= selected;
  step_rate <= rate_third;
  step_generator <= generator_q[head_copy[8]];
end

endmodule
