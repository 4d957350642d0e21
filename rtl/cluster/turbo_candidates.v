// Turbo branch candidates of the windows of one step: |V| when u agrees with V, plus |Lp| when z agrees with Lp.
module turbo_candidates #(
  parameter WINDOWS = 8
) (
  input  wire [WINDOWS*9-1:0]  window_sum,      // V = Ls + La of each window
  input  wire [WINDOWS*8-1:0]  window_parity,   // Lp of each window
  output wire [WINDOWS*40-1:0] candidate,       // candidate 2u + z of window w in bits [40w + 10(2u + z) +: 10]
  output wire [WINDOWS*44-1:0] difference       // candidate l minus candidate 3 - l in bits [44w + 11l +: 11]
);

genvar window;
generate
  for (window = 0; window < WINDOWS; window = window + 1) begin : g_window
    wire signed [8:0] sum;
    wire signed [7:0] parity;
    wire [8:0]        sum_size;
    wire [7:0]        parity_size;
    wire [8:0]        agree_sum_0;
    wire [8:0]        agree_sum_1;
    wire [7:0]        agree_parity_0;
    wire [7:0]        agree_parity_1;

    assign sum = window_sum[window*9 +: 9];
    assign parity = window_parity[window*8 +: 8];
    assign sum_size = sum[8] ? -sum : sum;
    assign parity_size = parity[7] ? -parity : parity;
    assign agree_sum_0 = (!sum[8] && sum != 9'sd0) ? sum_size : 9'd0;
    assign agree_sum_1 = sum[8] ? sum_size : 9'd0;
    assign agree_parity_0 = (!parity[7] && parity != 8'sd0) ? parity_size : 8'd0;
    assign agree_parity_1 = parity[7] ? parity_size : 8'd0;
    assign candidate[window*40 +: 10] = {1'b0, agree_sum_0} + {2'b00, agree_parity_0};
    assign candidate[window*40 + 10 +: 10] = {1'b0, agree_sum_0} + {2'b00, agree_parity_1};
    assign candidate[window*40 + 20 +: 10] = {1'b0, agree_sum_1} + {2'b00, agree_parity_0};
    assign candidate[window*40 + 30 +: 10] = {1'b0, agree_sum_1} + {2'b00, agree_parity_1};

    // The two branches of a state always carry opposite labels, so their difference is one of these. The
    // agree terms of one bit differ by the LLR itself.
    assign difference[window*44 +: 11] = {{2{sum[8]}}, sum} + {{3{parity[7]}}, parity};
    assign difference[window*44 + 11 +: 11] = {{2{sum[8]}}, sum} - {{3{parity[7]}}, parity};
    assign difference[window*44 + 22 +: 11] = {{3{parity[7]}}, parity} - {{2{sum[8]}}, sum};
    assign difference[window*44 + 33 +: 11] = 11'd0 - {{2{sum[8]}}, sum} - {{3{parity[7]}}, parity};
  end
endgenerate

endmodule
