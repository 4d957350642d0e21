// Integrated clock gate on one ICGx1 cell.
module clock_gate (
  input  wire clk,
  input  wire rst_n,      // synchronized reset of the clock's domain
  input  wire enable,
  input  wire test_mode,
  input  wire scan_en,
  output wire gated_clk
);

wire cell_enable;
wire cell_test;

// The clock runs during reset, so that registers behind the gate see their synchronous reset.
assign cell_enable = enable | ~rst_n;
assign cell_test = test_mode | scan_en;

ICGx1_ASAP7_75t_R u_cell (
  .CLK  (clk),
  .ENA  (cell_enable),
  .SE   (cell_test),
  .GCLK (gated_clk)
);

endmodule
