// Functional model of the ASAP7 clock gate cell for the unit testbenches.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

reg enable_latch;

// The latch is open while CLK is low, so its value at the rising edge is the one seen at the falling edge before.
always @(negedge CLK)
  enable_latch <= ENA | SE;

assign GCLK = CLK & enable_latch;

endmodule
