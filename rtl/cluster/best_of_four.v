// Largest of four 12-bit metrics with the index carried by each, the lower position winning a tie.
module best_of_four #(
  parameter INDEX = 2             // width of the index carried with each metric
) (
  input  wire [47:0]          metric,
  input  wire [4*INDEX-1:0]   index,
  output wire [11:0]          best_metric,
  output wire [INDEX+1:0]     best_index
);

wire        upper_0;
wire        upper_1;
wire        upper;
wire [11:0] pair_metric_0;
wire [11:0] pair_metric_1;
wire [INDEX:0] pair_index_0;
wire [INDEX:0] pair_index_1;

// PAIRS
assign upper_0 = metric[23:12] > metric[11:0];
assign upper_1 = metric[47:36] > metric[35:24];
assign pair_metric_0 = upper_0 ? metric[23:12] : metric[11:0];
assign pair_metric_1 = upper_1 ? metric[47:36] : metric[35:24];
assign pair_index_0 = upper_0 ? {1'b1, index[INDEX +: INDEX]} : {1'b0, index[0 +: INDEX]};
assign pair_index_1 = upper_1 ? {1'b1, index[3*INDEX +: INDEX]} : {1'b0, index[2*INDEX +: INDEX]};

// FINAL
assign upper = pair_metric_1 > pair_metric_0;
assign best_metric = upper ? pair_metric_1 : pair_metric_0;
assign best_index = upper ? {1'b1, pair_index_1} : {1'b0, pair_index_0};

endmodule
