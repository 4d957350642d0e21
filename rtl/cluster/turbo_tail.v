// End metrics of a turbo window set from the three tail steps of its decoder.
module turbo_tail (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,          // take the tail LLRs of this half-iteration
  input  wire [47:0] tail_llr,       // x_K .. x_K+2 in bytes 0 to 2, z_K .. z_K+2 in bytes 3 to 5
  output wire [95:0] beta            // beta_K, state s in bits [12s + 11:12s]
);

reg  [47:0] llr_q;
reg  [95:0] beta_q;
reg  [1:0]  steps;
wire [95:0] beta_d;
wire [7:0]  systematic;
wire [7:0]  parity;

// The steps run from K + 2 down to K, so the last byte of each group comes first and the groups shift up.
assign systematic = llr_q[23:16];
assign parity = llr_q[47:40];

// TAIL STEP
// Each state takes its one tail branch, u = s2 XOR s3, which leads to state s >> 1 with parity s1 XOR s3.
genvar s;
generate
  for (s = 0; s < 8; s = s + 1) begin : g_state
    localparam integer U = (s / 2) % 2 ^ s % 2;
    localparam integer Z = (s / 4) % 2 ^ s % 2;
    wire [7:0] agree_u;
    wire [7:0] agree_z;

    assign agree_u = (U != 0) ? (systematic[7] ? -systematic : 8'd0) : ((!systematic[7]) ? systematic : 8'd0);
    assign agree_z = (Z != 0) ? (parity[7] ? -parity : 8'd0) : ((!parity[7]) ? parity : 8'd0);
    assign beta_d[s*12 +: 12] = beta_q[(s/2)*12 +: 12] + {4'd0, agree_u} + {4'd0, agree_z};
  end
endgenerate

always @(posedge clk) begin
  if (!rst_n) begin
    steps <= 2'd0;
  end else if (start) begin
    steps <= 2'd3;
  end else if (steps != 2'd0) begin
    steps <= steps - 2'd1;
  end
end

// Beta_(K+3) is the known state 0. The sums stay below 1024 + 3 x 254, so no clamp is needed.
always @(posedge clk) begin
  if (start) begin
    llr_q <= tail_llr;
    beta_q <= {84'd0, 12'd1024};
  end else if (steps != 2'd0) begin
    llr_q <= {llr_q[39:24], 8'd0, llr_q[15:0], 8'd0};
    beta_q <= beta_d;
  end
end

assign beta = beta_q;

endmodule
