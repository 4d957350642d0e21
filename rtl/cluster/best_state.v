// Pipelined search for the Viterbi state with the largest final metric, lowest state on a tie.
module best_state (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         capture,        // the metrics are the final ones of a run
  input  wire [767:0] metric,         // position m holds state bit-reverse(m)
  output reg          valid,
  output reg  [5:0]   state
);

wire [767:0] ordered;
wire [191:0] group_metric;
wire [31:0]  group_state;
reg  [191:0] group_metric_q;
reg  [31:0]  group_state_q;
wire [47:0]  quarter_metric;
wire [15:0]  quarter_state;
reg  [47:0]  quarter_metric_q;
reg  [15:0]  quarter_state_q;
reg          group_valid;
reg          quarter_valid;
wire [11:0]  final_metric;
wire [5:0]   final_state;

// STATE ORDER
genvar s;
generate
  for (s = 0; s < 64; s = s + 1) begin : g_order
    localparam POSITION = (s % 2) * 32 + (s / 2 % 2) * 16 + (s / 4 % 2) * 8 + (s / 8 % 2) * 4 + (s / 16 % 2) * 2 + s / 32;
    assign ordered[s*12 +: 12] = metric[POSITION*12 +: 12];
  end
endgenerate

// GROUPS OF FOUR STATES
// Three stages of two compare levels each. Every stage loads in every cycle, so the metrics of the
// capture cycle move through while the array goes on with the next run.
genvar g;
generate
  for (g = 0; g < 16; g = g + 1) begin : g_group
    wire [2:0] index;

    best_of_four #(.INDEX(1)) u_best (
      .metric      (ordered[g*48 +: 48]),
      .index       (4'd0),
      .best_metric (group_metric[g*12 +: 12]),
      .best_index  (index)
    );

    assign group_state[g*2 +: 2] = index[2:1];
  end
endgenerate

always @(posedge clk) begin
  group_metric_q <= group_metric;
  group_state_q <= group_state;
end

// GROUPS OF SIXTEEN
generate
  for (g = 0; g < 4; g = g + 1) begin : g_quarter
    best_of_four #(.INDEX(2)) u_best (
      .metric      (group_metric_q[g*48 +: 48]),
      .index       (group_state_q[g*8 +: 8]),
      .best_metric (quarter_metric[g*12 +: 12]),
      .best_index  (quarter_state[g*4 +: 4])
    );
  end
endgenerate

always @(posedge clk) begin
  quarter_metric_q <= quarter_metric;
  quarter_state_q <= quarter_state;
end

// ALL STATES
best_of_four #(.INDEX(4)) u_final (
  .metric      (quarter_metric_q),
  .index       (quarter_state_q),
  .best_metric (final_metric),
  .best_index  (final_state)
);

always @(posedge clk) begin
  if (!rst_n) begin
    group_valid <= 1'b0;
    quarter_valid <= 1'b0;
    valid <= 1'b0;
  end else begin
    group_valid <= capture;
    quarter_valid <= group_valid;
    valid <= quarter_valid;
  end
end

always @(posedge clk)
  state <= final_state;

endmodule
