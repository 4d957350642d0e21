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
wire [95:0]  middle_metric;
wire [23:0]  middle_state;
reg  [95:0]  middle_metric_q;
reg  [23:0]  middle_state_q;
reg          middle_valid;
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

// FIRST THREE LEVELS
genvar group;
generate
  for (group = 0; group < 8; group = group + 1) begin : g_group
    best_of_eight u_best (
      .metric      (ordered[group*96 +: 96]),
      .best_metric (middle_metric[group*12 +: 12]),
      .best_index  (middle_state[group*3 +: 3])
    );
  end
endgenerate

always @(posedge clk) begin
  middle_metric_q <= middle_metric;
  middle_state_q <= middle_state;
end

// LAST THREE LEVELS
best_of_eight u_final (
  .metric      (middle_metric_q),
  .best_metric (final_metric),
  .best_index  (final_state[5:3])
);

assign final_state[2:0] = middle_state_q[final_state[5:3]*3 +: 3];

always @(posedge clk) begin
  if (!rst_n) begin
    middle_valid <= 1'b0;
    valid <= 1'b0;
  end else begin
    middle_valid <= capture;
    valid <= middle_valid;
  end
end

always @(posedge clk)
  state <= final_state;

endmodule
