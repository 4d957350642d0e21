// Two-flop synchronizer into the domain of clk.
module sync_2ff #(
  parameter WIDTH = 1,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}},
  parameter ASYNC_RESET = 0    // 1 only for a reset synchronizer
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

reg [WIDTH-1:0] first_stage;
reg [WIDTH-1:0] second_stage;

assign q = second_stage;

generate
  if (ASYNC_RESET != 0) begin : g_async
    // RESET SYNCHRONIZER
    // Assertion is asynchronous and release is synchronous, so rst_n here is the raw pin.
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= RESET_VALUE;
        second_stage <= RESET_VALUE;
      end else begin
        first_stage <= d;
        second_stage <= first_stage;
      end
    end
  end else begin : g_sync
    always @(posedge clk) begin
      if (!rst_n) begin
        first_stage <= RESET_VALUE;
        second_stage <= RESET_VALUE;
      end else begin
        first_stage <= d;
        second_stage <= first_stage;
      end
    end
  end
endgenerate

endmodule
