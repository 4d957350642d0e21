// Extrinsic values of the turbo backward steps of a cluster's windows.
module turbo_extrinsic #(
  parameter WINDOWS = 8
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 test_mode,
  input  wire                 step,          // a backward step reads beta in this cycle
  input  wire [WINDOWS*96-1:0] beta,         // beta_(k+1), state s of window w in bits [12(8w + s) +: 12]
  input  wire [219:0]         side,          // Ls [63:0], V [135:64], Lp [199:136], info [219:200]
  input  wire [WINDOWS*96-1:0] alpha,        // alpha_k, one cycle after step
  output reg                  result_valid,
  output reg  [WINDOWS*16-1:0] result_items,
  output reg  [17:0]          result_info
);

reg                   valid_1;
reg                   valid_2;
reg                   valid_3;
reg                   valid_4;
reg                   valid_5;
reg  [WINDOWS*18-1:0] value_q;          // per window: decision LLR, |x| below 171, |x| >= 171, x < 0
reg  [82:0]           side_5;           // info [82:64], Ls [63:0]
wire [WINDOWS*18-1:0] value_d;
wire [WINDOWS*16-1:0] items_d;
wire                  value_clk;
wire                  result_clk;
reg  [WINDOWS*96-1:0] beta_q;
reg  [219:0]          side_1;
reg  [283:0]          side_2;           // info [283:264], parity metrics [263:136], V and Ls [135:0]
wire [127:0]          parity_metric;    // per window: metric of parity bit 1 [16w + 15:16w + 8], bit 0 [16w + 7:16w]
reg  [154:0]          side_3;
reg  [154:0]          side_4;
reg  [WINDOWS*104-1:0] pair_q;          // alpha + beta, the larger of states 2m and 2m + 1, for u = 0 then u = 1
reg  [WINDOWS*56-1:0] best_q;           // with the parity metric, the larger of two pairs
reg  [WINDOWS*15-1:0] raw_q;
wire [WINDOWS*104-1:0] pair_d;
wire [WINDOWS*56-1:0] best_d;
wire [WINDOWS*15-1:0] raw_d;
wire                  beta_clk;
wire                  pair_clk;
wire                  best_clk;
wire                  raw_clk;

// STAGE CONTROL
always @(posedge clk) begin
  if (!rst_n) begin
    valid_1 <= 1'b0;
    valid_2 <= 1'b0;
    valid_3 <= 1'b0;
    valid_4 <= 1'b0;
    valid_5 <= 1'b0;
    result_valid <= 1'b0;
  end else begin
    valid_1 <= step;
    valid_2 <= valid_1;
    valid_3 <= valid_2;
    valid_4 <= valid_3;
    valid_5 <= valid_4;
    result_valid <= valid_5;
  end
end

// STAGE REGISTERS
// Each stage has its own clock gate, so that no valid bit drives the enables of a whole stage.
clock_gate u_beta_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (step),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (beta_clk)
);

clock_gate u_pair_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (valid_1),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (pair_clk)
);

clock_gate u_best_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (valid_2),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (best_clk)
);

clock_gate u_raw_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (valid_3),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (raw_clk)
);

clock_gate u_value_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (valid_4),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (value_clk)
);

clock_gate u_result_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (valid_5),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (result_clk)
);

always @(posedge beta_clk) begin
  beta_q <= beta;
  side_1 <= side;
end

always @(posedge pair_clk) begin
  pair_q <= pair_d;
  side_2 <= {side_1[219:200], parity_metric, side_1[135:0]};
end

always @(posedge best_clk) begin
  best_q <= best_d;
  side_3 <= {side_2[282:264], side_2[135:0]};
end

always @(posedge raw_clk) begin
  raw_q <= raw_d;
  side_4 <= side_3;
end

genvar w;
genvar s;
genvar u;
generate
  for (w = 0; w < WINDOWS; w = w + 1) begin : g_window
    wire signed [7:0] parity;
    wire [7:0]        agree_0;
    wire [7:0]        agree_1;
    wire [12:0]       path [0:15];
    wire [13:0]       pair [0:7];
    wire [13:0]       upper [0:3];
    wire [13:0]       best_0;
    wire [13:0]       best_1;

    // PATH METRICS
    // Transition (s, u) leads to state 4a + 2 s1 + s2 with a = u ^ s2 ^ s3, and its parity is u ^ s1 ^ s2. States
    // 2m and 2m + 1 share the parity, so their larger alpha + beta takes the parity metric once, a stage later.
    for (s = 0; s < 8; s = s + 1) begin : g_state
      for (u = 0; u < 2; u = u + 1) begin : g_input
        localparam S2 = (s / 2) % 2;
        localparam S3 = s % 2;
        localparam S1 = (s / 4) % 2;
        localparam A = u ^ S2 ^ S3;
        localparam NEXT = 4 * A + 2 * S1 + S2;

        assign path[u*8+s] = {1'b0, alpha[(w*8+s)*12 +: 12]} + {1'b0, beta_q[(w*8+NEXT)*12 +: 12]};
      end
    end

    // The pair compare takes alpha_2m - alpha_(2m+1) + beta_n0 - beta_n1, whose beta part comes from the
    // register, so the compare runs beside the two sums instead of after them.
    for (u = 0; u < 2; u = u + 1) begin : g_pair_input
      for (s = 0; s < 4; s = s + 1) begin : g_pair
        localparam S1 = s / 2;
        localparam S2 = s % 2;
        localparam NEXT_0 = 4 * (u ^ S2) + 2 * S1 + S2;
        localparam NEXT_1 = 4 * (u ^ S2 ^ 1) + 2 * S1 + S2;
        wire [12:0] first;
        wire [12:0] second;
        wire [13:0] beta_margin;
        wire [14:0] margin;

        assign first = path[u*8 + 2*s];
        assign second = path[u*8 + 2*s + 1];
        assign beta_margin = {2'b00, beta_q[(w*8+NEXT_0)*12 +: 12]} - {2'b00, beta_q[(w*8+NEXT_1)*12 +: 12]};
        assign margin = {3'b000, alpha[(w*8+2*s)*12 +: 12]} - {3'b000, alpha[(w*8+2*s+1)*12 +: 12]} +
                        {beta_margin[13], beta_margin};
        assign pair_d[w*104 + (u*4+s)*13 +: 13] = margin[14] ? second : first;
      end
    end

    // MAXIMA
    assign parity = side_1[136 + w*8 +: 8];
    assign parity_metric[w*16 +: 16] = {parity[7] ? -parity : 8'd0, parity[7] ? 8'd0 : parity};
    assign agree_0 = side_2[136 + w*16 +: 8];
    assign agree_1 = side_2[136 + w*16 + 8 +: 8];

    for (s = 0; s < 8; s = s + 1) begin : g_metric
      localparam integer Z = (s / 4) ^ (s / 2) % 2 ^ (s % 2);
      assign pair[s] = {1'b0, pair_q[w*104 + s*13 +: 13]} + {6'd0, (Z != 0) ? agree_1 : agree_0};
    end

    assign best_d[w*56 +: 14] = (pair[1] > pair[0]) ? pair[1] : pair[0];
    assign best_d[w*56 + 14 +: 14] = (pair[3] > pair[2]) ? pair[3] : pair[2];
    assign best_d[w*56 + 28 +: 14] = (pair[5] > pair[4]) ? pair[5] : pair[4];
    assign best_d[w*56 + 42 +: 14] = (pair[7] > pair[6]) ? pair[7] : pair[6];
    assign upper[0] = best_q[w*56 +: 14];
    assign upper[1] = best_q[w*56 + 14 +: 14];
    assign upper[2] = best_q[w*56 + 28 +: 14];
    assign upper[3] = best_q[w*56 + 42 +: 14];
    assign best_0 = (upper[1] > upper[0]) ? upper[1] : upper[0];
    assign best_1 = (upper[3] > upper[2]) ? upper[3] : upper[2];
    assign raw_d[w*15 +: 15] = {1'b0, best_0} - {1'b0, best_1};

    // SCALING AND SATURATION
    // The stored extrinsic is 3/4 of x truncated toward zero, which saturates from |x| = 171 on. The last
    // half-iteration returns V + x instead.
    wire signed [14:0] raw;
    wire [14:0]        size;
    wire signed [15:0] posterior;
    wire [7:0]         decision;
    wire [7:0]         size_low;
    wire [9:0]         triple;
    wire [7:0]         limited;
    wire [7:0]         extrinsic;

    assign raw = raw_q[w*15 +: 15];
    assign size = raw[14] ? -raw : raw;
    assign posterior = {{7{side_4[64 + w*9 + 8]}}, side_4[64 + w*9 +: 9]} + {raw[14], raw};
    assign decision = (posterior > 16'sd127) ? 8'd127 : (posterior < -16'sd127) ? 8'h81 : posterior[7:0];
    assign value_d[w*18 +: 18] = {decision, size[7:0], size > 15'd170, raw[14]};

    assign size_low = value_q[w*18 + 2 +: 8];
    assign triple = {2'b00, size_low} + {1'b0, size_low, 1'b0};
    assign limited = value_q[w*18 + 1] ? 8'd127 : {1'b0, triple[8:2]};
    assign extrinsic = value_q[w*18] ? -limited : limited;
    assign items_d[w*16 +: 16] = {side_5[82] ? value_q[w*18 + 10 +: 8] : extrinsic, side_5[w*8 +: 8]};
  end
endgenerate

always @(posedge value_clk) begin
  value_q <= value_d;
  side_5 <= {side_4[154:136], side_4[63:0]};
end

always @(posedge result_clk) begin
  result_items <= items_d;
  result_info <= side_5[81:64];
end

endmodule
