// Largest of eight 12-bit metrics and its index, the lower index winning a tie.
module best_of_eight (
  input  wire [95:0] metric,
  output wire [11:0] best_metric,
  output wire [2:0]  best_index
);

wire [47:0] pair_metric;
wire [3:0]  pair_upper;
wire [23:0] quad_metric;
wire [1:0]  quad_upper;
wire [1:0]  quad_low_bit;
wire        half_upper;

// PAIRS
genvar p;
generate
  for (p = 0; p < 4; p = p + 1) begin : g_pair
    assign pair_upper[p] = metric[(2*p+1)*12 +: 12] > metric[(2*p)*12 +: 12];
    assign pair_metric[p*12 +: 12] = pair_upper[p] ? metric[(2*p+1)*12 +: 12] : metric[(2*p)*12 +: 12];
  end
endgenerate

// QUADS
genvar q;
generate
  for (q = 0; q < 2; q = q + 1) begin : g_quad
    assign quad_upper[q] = pair_metric[(2*q+1)*12 +: 12] > pair_metric[(2*q)*12 +: 12];
    assign quad_metric[q*12 +: 12] = quad_upper[q] ? pair_metric[(2*q+1)*12 +: 12] : pair_metric[(2*q)*12 +: 12];
    assign quad_low_bit[q] = quad_upper[q] ? pair_upper[2*q+1] : pair_upper[2*q];
  end
endgenerate

// HALVES
assign half_upper = quad_metric[23:12] > quad_metric[11:0];
assign best_metric = half_upper ? quad_metric[23:12] : quad_metric[11:0];
assign best_index = {half_upper, quad_upper[half_upper], quad_low_bit[half_upper]};

endmodule
