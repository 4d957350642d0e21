// Behavioural stand-in for the ASAP7 integrated clock gate cell in unit simulations.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

reg open;

always @(*) begin
  if (!CLK)
    open = ENA | SE;
end

assign GCLK = CLK & open;

endmodule
