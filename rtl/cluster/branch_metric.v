// Branch metrics of every ACS transition of a cluster, for the Viterbi trellis or the turbo windows.
module branch_metric #(
  parameter LANES = 16
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 test_mode,
  input  wire                 candidate_enable, // take the candidates of a step
  input  wire                 turbo,            // held while a block decodes
  input  wire                 backward,         // the candidates are of a turbo backward step
  input  wire                 rate_third,
  input  wire [23:0]          code_llr,         // Viterbi code bits 2, 1, 0 of the step
  input  wire [LANES*9/2-1:0] window_sum,       // turbo V = Ls + La of each window
  input  wire [LANES*4-1:0]   window_parity,    // turbo parity LLR of each window
  input  wire                 branch_enable,    // take the branch metrics from the held candidates
  input  wire [20:0]          generator,        // g2, g1, g0
  output wire [LANES*124-1:0] branch            // per state: difference [30:20], branch b [19:10], branch a [9:0]
);

localparam WINDOWS = LANES / 2;

wire                  candidate_clk;
wire                  branch_clk;
reg  [79:0]           viterbi_candidate_q;
reg  [WINDOWS*40-1:0] window_candidate_q;
reg  [LANES*124-1:0]  branch_q;
reg  [LANES*4-1:0]    turbo_q;          // one copy of the mode and direction for each state
reg  [LANES*4-1:0]    backward_q;
wire [79:0]           viterbi_candidate;
wire [WINDOWS*40-1:0] window_candidate;
wire [LANES*124-1:0]  branch_d;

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

// CANDIDATE REGISTERS
clock_gate u_candidate_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (candidate_enable),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (candidate_clk)
);

always @(posedge candidate_clk) begin
  viterbi_candidate_q <= viterbi_candidate;
  window_candidate_q <= window_candidate;
  backward_q <= {LANES*4{backward}};
end

always @(posedge clk) begin
  if (!rst_n)
    turbo_q <= {LANES*4{1'b0}};
  else
    turbo_q <= {LANES*4{turbo}};
end

// TRANSITION LABELS
// Lane i, position q holds Viterbi state m = 4i + q with the newest input in bit 0, reached from
// (m >> 1) + 32b. Turbo positions hold RSC states bit-reversed going forward and as numbered going
// backward, so both recursions use the same shuffle.
genvar lane;
genvar position;
generate
  for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
    for (position = 0; position < 4; position = position + 1) begin : g_position
      localparam STATE = lane * 4 + position;
      localparam LOCAL = (lane % 2) * 4 + position;
      // Encoder register u_n .. u_(n-6) as seen by the generators, bit 6 newest.
      localparam [6:0] REGISTER_A = {STATE[0], STATE[1], STATE[2], STATE[3], STATE[4], STATE[5], 1'b0};
      localparam [6:0] REGISTER_B = {STATE[0], STATE[1], STATE[2], STATE[3], STATE[4], STATE[5], 1'b1};
      localparam FORWARD_U_A  = LOCAL % 2 ^ (LOCAL / 4) % 2;
      localparam FORWARD_Z_A  = LOCAL % 2 ^ (LOCAL / 2) % 2;
      localparam BACKWARD_U_A = LOCAL % 2 ^ (LOCAL / 2) % 2;
      localparam BACKWARD_Z_A = LOCAL % 2 ^ (LOCAL / 4) % 2;
      wire [2:0]  code_a;
      wire [2:0]  code_b;
      wire [1:0]  label_a;
      wire [1:0]  label_b;
      wire [9:0]  value_a;
      wire [9:0]  value_b;
      wire [10:0] difference;

      assign code_a[0] = ^(generator[6:0] & REGISTER_A);
      assign code_a[1] = ^(generator[13:7] & REGISTER_A);
      assign code_a[2] = ^(generator[20:14] & REGISTER_A);
      assign code_b[0] = ^(generator[6:0] & REGISTER_B);
      assign code_b[1] = ^(generator[13:7] & REGISTER_B);
      assign code_b[2] = ^(generator[20:14] & REGISTER_B);

      // The second branch of a state has both labels inverted.
      assign label_a = backward_q[STATE] ? {BACKWARD_U_A[0], BACKWARD_Z_A[0]} : {FORWARD_U_A[0], FORWARD_Z_A[0]};
      assign label_b = ~label_a;
      assign value_a = turbo_q[STATE] ? window_candidate_q[(lane/2)*40 + label_a*10 +: 10] :
                                        viterbi_candidate_q[code_a*10 +: 10];
      assign value_b = turbo_q[STATE] ? window_candidate_q[(lane/2)*40 + label_b*10 +: 10] :
                                        viterbi_candidate_q[code_b*10 +: 10];
      assign difference = {1'b0, value_a} - {1'b0, value_b};
      assign branch_d[STATE*31 +: 31] = {difference, value_b, value_a};
    end
  end
endgenerate

// BRANCH REGISTERS
clock_gate u_branch_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (branch_enable),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (branch_clk)
);

always @(posedge branch_clk)
  branch_q <= branch_d;

assign branch = branch_q;

endmodule
