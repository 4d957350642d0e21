// Half-range reduction and clamp of one 13-bit path metric sum to 12 bits.
module acs_limit (
  input  wire [12:0] sum,
  input  wire        normalize,
  output wire [11:0] metric
);

wire [12:0] reduced;
wire        below_half;

assign below_half = ~sum[12] & ~sum[11];
assign reduced = normalize ? {sum[12:11] - 2'd1, sum[10:0]} : sum;
assign metric = (normalize & below_half) ? 12'd0 :
                (reduced[12] ? 12'hfff : reduced[11:0]);

endmodule
