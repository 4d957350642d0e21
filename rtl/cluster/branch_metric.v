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
  input  wire [LANES*20-1:0]  window_candidate, // turbo candidates 2u + z of each window
  input  wire [LANES*22-1:0]  window_difference,// turbo candidate l minus candidate 3 - l of each window
  input  wire [20:0]          generator,        // g2, g1, g0 of the step whose candidates are taken
  input  wire                 branch_enable,    // take the branch metrics from the held candidates
  output wire [LANES*124-1:0] branch            // per state: difference [30:20], branch b [19:10], branch a [9:0]
);

localparam WINDOWS = LANES / 2;

wire                  candidate_clk;
wire                  branch_clk;
reg  [79:0]           viterbi_candidate_q;
reg  [87:0]           viterbi_difference_q;   // candidate c minus candidate c ^ flip
reg  [WINDOWS*40-1:0] window_candidate_q;
reg  [WINDOWS*44-1:0] window_difference_q;    // candidate l minus candidate 3 - l of each window
wire [87:0]           viterbi_difference;
wire [2:0]            flip;
reg  [LANES*124-1:0]  branch_q;
reg  [LANES*4-1:0]    turbo_q;          // one copy of the mode and direction for each state
reg  [LANES*4-1:0]    backward_q;
reg  [LANES*12-1:0]   code_q;           // expected code bits of branch a of each state
reg  [2:0]            flip_q;           // generator taps of the oldest bit, which flip them for branch b
wire [LANES*12-1:0]   code_d;
wire [79:0]           viterbi_candidate;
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

// BRANCH DIFFERENCES
// The second branch of a state has the first one's labels with the flip applied (the oldest bit's taps in
// the trellis, both bits inverted in the windows), so the difference of the two depends on the first label
// alone and is formed here, a stage ahead of the labels. In the trellis, code bit j adds +2 L_j (label bit 0)
// or -2 L_j (label bit 1) where the flip inverts it, so the difference is a sum beside the candidates.
wire signed [10:0] double_llr [0:2];
wire signed [10:0] double_negative [0:2];
wire [2:0]         counted;

assign flip = {generator[14], generator[7], generator[0]};
assign counted = {rate_third & flip[2], flip[1:0]};

genvar code_bit;
generate
  for (code_bit = 0; code_bit < 3; code_bit = code_bit + 1) begin : g_double
    assign double_llr[code_bit] = {{2{code_llr[code_bit*8 + 7]}}, code_llr[code_bit*8 +: 8], 1'b0};
    assign double_negative[code_bit] = -double_llr[code_bit];
  end

  for (label = 0; label < 8; label = label + 1) begin : g_difference
    wire [10:0] term [0:2];

    for (code_bit = 0; code_bit < 3; code_bit = code_bit + 1) begin : g_term
      assign term[code_bit] = !counted[code_bit] ? 11'd0 : ((label >> code_bit) % 2 != 0) ? double_negative[code_bit] : double_llr[code_bit];
    end

    assign viterbi_difference[label*11 +: 11] = term[0] + term[1] + term[2];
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
  viterbi_difference_q <= viterbi_difference;
  window_candidate_q <= window_candidate;
  window_difference_q <= window_difference;
  backward_q <= {LANES*4{backward}};
  code_q <= code_d;
  flip_q <= flip;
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

      assign code_d[STATE*3] = ^(generator[6:0] & REGISTER_A);
      assign code_d[STATE*3+1] = ^(generator[13:7] & REGISTER_A);
      assign code_d[STATE*3+2] = ^(generator[20:14] & REGISTER_A);
      assign code_a = code_q[STATE*3 +: 3];
      assign code_b = code_a ^ flip_q;

      // The second branch of a state has both labels inverted.
      assign label_a = backward_q[STATE] ? {BACKWARD_U_A[0], BACKWARD_Z_A[0]} : {FORWARD_U_A[0], FORWARD_Z_A[0]};
      assign label_b = ~label_a;
      assign value_a = turbo_q[STATE] ? window_candidate_q[(lane/2)*40 + label_a*10 +: 10] :
                                        viterbi_candidate_q[code_a*10 +: 10];
      assign value_b = turbo_q[STATE] ? window_candidate_q[(lane/2)*40 + label_b*10 +: 10] :
                                        viterbi_candidate_q[code_b*10 +: 10];
      assign difference = turbo_q[STATE] ? window_difference_q[(lane/2)*44 + label_a*11 +: 11] :
                                           viterbi_difference_q[code_a*11 +: 11];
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
