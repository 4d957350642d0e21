// Branch metrics of every ACS transition of a cluster, for the Viterbi trellis or the turbo windows.
module branch_metric #(
  parameter LANES = 16
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 test_mode,
  input  wire                 enable,          // take the metrics of the next step
  input  wire                 turbo,
  input  wire                 backward,        // turbo backward step
  input  wire                 rate_third,
  input  wire [20:0]          generator,       // g2, g1, g0
  input  wire [23:0]          code_llr,        // Viterbi code bits 2, 1, 0 of the step
  input  wire [LANES*9/2-1:0] window_sum,      // turbo V = Ls + La of each window
  input  wire [LANES*4-1:0]   window_parity,   // turbo parity LLR of each window
  output wire [LANES*80-1:0]  branch
);

localparam WINDOWS = LANES / 2;

wire                 branch_clk;
reg  [LANES*80-1:0]  branch_q;
wire [LANES*80-1:0]  branch_d;
wire [79:0]          viterbi_candidate;
wire [WINDOWS*40-1:0] window_candidate;

// VITERBI CANDIDATES
// Candidate c is the metric of expected code bits c[2:0]; bit 2 counts only at rate 1/3.
genvar label;
generate
  for (label = 0; label < 8; label = label + 1) begin : g_label
    wire [8:0] term0;
    wire [8:0] term1;
    wire [8:0] term2;

    assign term0 = label[0] ? 9'sd127 - {code_llr[7], code_llr[7:0]} : 9'sd127 + {code_llr[7], code_llr[7:0]};
    assign term1 = label[1] ? 9'sd127 - {code_llr[15], code_llr[15:8]} : 9'sd127 + {code_llr[15], code_llr[15:8]};
    assign term2 = !rate_third ? 9'd0 :
                   label[2] ? 9'sd127 - {code_llr[23], code_llr[23:16]} : 9'sd127 + {code_llr[23], code_llr[23:16]};
    assign viterbi_candidate[label*10 +: 10] = {1'b0, term0} + {1'b0, term1} + {1'b0, term2};
  end
endgenerate

// TURBO CANDIDATES
// Candidate 2u + z of a window: |V| when u agrees with V, plus |Lp| when z agrees with Lp.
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
    assign window_candidate[window*40 +: 10] = {1'b0, agree_sum_0} + {2'b00, agree_parity_0};
    assign window_candidate[window*40 + 10 +: 10] = {1'b0, agree_sum_0} + {2'b00, agree_parity_1};
    assign window_candidate[window*40 + 20 +: 10] = {1'b0, agree_sum_1} + {2'b00, agree_parity_0};
    assign window_candidate[window*40 + 30 +: 10] = {1'b0, agree_sum_1} + {2'b00, agree_parity_1};
  end
endgenerate

// TRANSITION LABELS
// Lane i, position q holds Viterbi state m = 4i + q with the newest input in bit 0, reached from
// (m >> 1) + 32b. Turbo positions hold RSC states bit-reversed going forward and as numbered going
// backward, so both recursions use the same shuffle.
genvar lane;
genvar position;
genvar side;
generate
  for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
    for (position = 0; position < 4; position = position + 1) begin : g_position
      for (side = 0; side < 2; side = side + 1) begin : g_side
        localparam STATE = lane * 4 + position;
        localparam LOCAL = (lane % 2) * 4 + position;
        // Encoder register u_n .. u_(n-6) as seen by the generators, bit 6 newest.
        localparam [6:0] REGISTER = {STATE[0], STATE[1], STATE[2], STATE[3], STATE[4], STATE[5], side[0]};
        localparam FORWARD_U  = LOCAL % 2 ^ (LOCAL / 4) % 2 ^ side;
        localparam FORWARD_Z  = LOCAL % 2 ^ (LOCAL / 2) % 2 ^ side;
        localparam BACKWARD_U = LOCAL % 2 ^ (LOCAL / 2) % 2 ^ side;
        localparam BACKWARD_Z = LOCAL % 2 ^ (LOCAL / 4) % 2 ^ side;
        wire [2:0]  code;
        wire [1:0]  turbo_label;
        wire [9:0]  viterbi_value;
        wire [9:0]  turbo_value;

        assign code[0] = ^(generator[6:0] & REGISTER);
        assign code[1] = ^(generator[13:7] & REGISTER);
        assign code[2] = ^(generator[20:14] & REGISTER);
        assign turbo_label = backward ? {BACKWARD_U[0], BACKWARD_Z[0]} : {FORWARD_U[0], FORWARD_Z[0]};
        assign viterbi_value = viterbi_candidate[code*10 +: 10];
        assign turbo_value = window_candidate[(lane/2)*40 + turbo_label*10 +: 10];
        assign branch_d[(STATE*2+side)*10 +: 10] = turbo ? turbo_value : viterbi_value;
      end
    end
  end
endgenerate

// BRANCH REGISTERS
clock_gate u_branch_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (enable),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (branch_clk)
);

always @(posedge branch_clk)
  branch_q <= branch_d;

assign branch = branch_q;

endmodule
