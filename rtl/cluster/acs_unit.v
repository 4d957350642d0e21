// Saturating add-compare-select of one trellis state with registered half-range normalization.
module acs_unit (
  input  wire [11:0] metric_a,
  input  wire [11:0] metric_b,
  input  wire [9:0]  branch_a,
  input  wire [9:0]  branch_b,
  input  wire [10:0] difference,     // branch_a - branch_b, from the branch register
  input  wire        normalize,
  output wire [11:0] metric_new,
  output wire        decision
);

wire [12:0] sum_a;
wire [12:0] sum_b;
wire [13:0] margin;
wire        larger_b;
wire        both_low;
wire        both_high;
wire [11:0] limited_a;
wire [11:0] limited_b;

// ADD
assign sum_a = {1'b0, metric_a} + {3'd0, branch_a};
assign sum_b = {1'b0, metric_b} + {3'd0, branch_b};

// COMPARE
// The branch difference is registered with the branches, so the compare is one three-operand sum that
// runs beside the two adders.
assign margin = {2'b00, metric_a} - {2'b00, metric_b} + {{3{difference[10]}}, difference};
assign larger_b = margin[13];

// NORMALIZE, SATURATE AND SELECT
// Both sums are reduced and clamped before the select, which equals clamping the larger one because the
// clamp is monotonic, and leaves only the select behind the compare.
acs_limit u_limit_a (
  .sum       (sum_a),
  .normalize (normalize),
  .metric    (limited_a)
);

acs_limit u_limit_b (
  .sum       (sum_b),
  .normalize (normalize),
  .metric    (limited_b)
);

assign metric_new = larger_b ? limited_b : limited_a;

// DECISION
// Candidates that clamp to the same bound are a tie, which selects branch a. Only the stored decision
// needs this, because the selected metric is the same either way.
assign both_low = normalize & (sum_b <= 13'd2048);
assign both_high = ~normalize & (sum_a >= 13'd4095);
assign decision = larger_b & ~both_low & ~both_high;

endmodule
