// Forward and reverse rotators against an index reference, then each other, with the forward one's shift in copies.
module barrel_rotator_tb;

localparam ITEMS = 64;
localparam BITS = 8;

logic [5:0]          shift;
logic [ITEMS*BITS-1:0] word;
logic [ITEMS*BITS-1:0] forward;
logic [ITEMS*BITS-1:0] restored;
logic [ITEMS*BITS-1:0] expected;
integer errors = 0;

barrel_rotator #(.ITEMS(ITEMS), .ITEM_BITS(BITS), .SHIFT_BITS(6), .REVERSE(0), .COPIES(32)) u_forward (
  .shift    ({32{shift}}),
  .data_in  (word),
  .data_out (forward)
);

barrel_rotator #(.ITEMS(ITEMS), .ITEM_BITS(BITS), .SHIFT_BITS(6), .REVERSE(1)) u_reverse (
  .shift    (shift),
  .data_in  (forward),
  .data_out (restored)
);

initial begin
  for (int trial = 0; trial < 2000; trial++) begin
    for (int i = 0; i < ITEMS; i++)
      word[i*BITS +: BITS] = $urandom;
    shift = (trial < 64) ? trial[5:0] : $urandom;
    #1;
    for (int i = 0; i < ITEMS; i++)
      expected[i*BITS +: BITS] = word[((i + shift) % ITEMS)*BITS +: BITS];
    if (forward !== expected) begin
      errors++;
      if (errors < 5) $display("forward mismatch at shift %0d", shift);
    end
    if (restored !== word) begin
      errors++;
      if (errors < 5) $display("reverse mismatch at shift %0d", shift);
    end
  end
  if (errors == 0) $display("BENCH PASS");
  else $display("BENCH FAIL %0d errors", errors);
  $finish;
end

endmodule
