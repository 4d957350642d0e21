// Shifts a pattern through every scan chain of a stitched netlist and checks what leaves each scan output.
module scan_flush_tb;

timeunit 1ns;
timeprecision 1ps;

localparam int CHAINS = `SCAN_CHAINS;
localparam real SHIFT_PERIOD = 10.0;       // 100 MHz scan shift
localparam int FIXED_BITS = 64;            // 0011 repeated, then drawn bits
localparam int GATED_EDGES = 8;            // functional edges with scan_en low after the shift

logic              clk = 1'b0;
logic              scan_en = 1'b0;
logic              test_mode = 1'b0;
logic [CHAINS-1:0] scan_in = '0;
wire  [CHAINS-1:0] scan_out;

// Data inputs are left open: the shift path does not read them.
`SCAN_DUT dut (
`ifdef SCAN_LINK_CLOCK
  .link_clk   (clk),
  .link_rst_n (1'b1),
`endif
  .clk        (clk),
  .rst_n      (1'b1),
  .scan_en    (scan_en),
  .test_mode  (test_mode),
  .scan_in    (scan_in),
  .scan_out   (scan_out)
);

// CHAIN LENGTHS
// One line a chain, as the stitch report writes it: chain INDEX DOMAIN LENGTH flops.
int lengths [CHAINS];
int longest = 0;
int seed = 1;

initial begin : read_chains
  string path;
  string domain;
  int file;
  int index;
  int length;
  int fields;
  int chains;
  chains = 0;
  foreach (lengths[c]) lengths[c] = 0;
  if (!$value$plusargs("chains=%s", path))
    $fatal(1, "SCAN FAIL: no +chains=FILE");
  void'($value$plusargs("seed=%d", seed));
  file = $fopen(path, "r");
  if (file == 0)
    $fatal(1, "SCAN FAIL: cannot read %s", path);
  while (!$feof(file)) begin
    fields = $fscanf(file, " chain %d %s %d flops\n", index, domain, length);
    if (fields == -1)
      break;
    if (fields != 3 || index < 0 || index >= CHAINS || length < 1)
      $fatal(1, "SCAN FAIL: unreadable line %0d of %s", chains + 1, path);
    lengths[index] = length;
    longest = length > longest ? length : longest;
    chains++;
  end
  $fclose(file);
  foreach (lengths[c])
    if (lengths[c] == 0)
      $fatal(1, "SCAN FAIL: chain %0d has no length in %s", c, path);
end

// PATTERN
// Bit k of chain c (k from 1): 0011 repeated for the first bits, then a hash of seed, chain and bit.
function automatic logic pattern_bit(int c, int k);
  int unsigned mixed;
  if (k <= FIXED_BITS)
    return ((k - 1) % 4) >= 2;
  mixed = k * 32'h9E3779B1 ^ (c + 1) * 32'h85EBCA77 ^ seed * 32'hC2B2AE3D;
  mixed ^= mixed >> 15;
  mixed *= 32'h2C1B3C6D;
  mixed ^= mixed >> 12;
  return mixed[0];
endfunction

// SHIFT
// Each chain of SDFH cells links QN to the next SI, so every cell inverts: a bit leaves a chain of
// length L inverted when L is odd. The bit applied before edge k is at scan_out from edge k + L - 1
// until edge k + L.
int edges = 0;
int checked [CHAINS];
int wrong [CHAINS];
int errors = 0;
int gated_wrong = 0;

initial begin : shift
  int total;
  logic expected;
  #1;
  test_mode = 1'b1;
  scan_en = 1'b1;
  total = longest + longest + FIXED_BITS;
  foreach (checked[c]) checked[c] = 0;
  foreach (wrong[c]) wrong[c] = 0;

  for (int k = 1; k <= total; k++) begin
    foreach (scan_in[c]) scan_in[c] = pattern_bit(c, k);
    #(SHIFT_PERIOD / 2.0) clk = 1'b1;
    edges = k;
    #(SHIFT_PERIOD / 2.0) clk = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      if (k < lengths[c])
        continue;
      expected = pattern_bit(c, k - lengths[c] + 1) ^ lengths[c][0];
      checked[c]++;
      if (scan_out[c] !== expected) begin
        errors++;
        wrong[c]++;
        if (errors <= 20)
          $error("SCAN: chain %0d (length %0d) gave %b after edge %0d, bit %0d of the pattern expects %b",
                 c, lengths[c], scan_out[c], k, k - lengths[c] + 1, expected);
      end
    end
  end

  // GATED OUTPUTS
  // Every chain leaves through an AND with scan_en, so each scan output must stay low while
  // scan_en is low, as in functional operation. The top's functional constraints rely on it.
  scan_en = 1'b0;
  test_mode = 1'b0;
  for (int k = 0; k <= GATED_EDGES; k++) begin
    if (k > 0) begin
      #(SHIFT_PERIOD / 2.0) clk = 1'b1;
      #(SHIFT_PERIOD / 2.0) clk = 1'b0;
    end else begin
      #(SHIFT_PERIOD / 2.0);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (scan_out[c] !== 1'b0) begin
        errors++;
        gated_wrong++;
        if (errors <= 20)
          $error("SCAN: chain %0d gave %b at its output %0d functional edges after scan_en fell",
                 c, scan_out[c], k);
      end
    end
  end

  for (int c = 0; c < CHAINS; c++)
    $display("SCAN chain %2d: %5d flops, %5d bits checked, %5d wrong", c, lengths[c], checked[c], wrong[c]);
  $display("SCAN outputs with scan_en low: %0d edges, %0d wrong", GATED_EDGES, gated_wrong);
  if (errors == 0) begin
    $display("SCAN PASS: %0d chains, %0d shift edges", CHAINS, edges);
  end else begin
    $display("SCAN FAIL: %0d wrong bits", errors);
    $error("SCAN FAIL");
  end
  $finish;
end

endmodule
