// Shifts a pattern through every scan chain of a stitched netlist and checks what leaves each scan output.
module scan_flush_tb;

timeunit 1ns;
timeprecision 1ps;

localparam int CHAINS = `SCAN_CHAINS;
localparam real SHIFT_PERIOD = 10.0;       // 100 MHz scan shift
localparam int FIXED_BITS = 64;            // 0011 repeated, then drawn bits
localparam int GATED_EDGES = 8;            // functional edges with scan_en low after the shift
localparam int MAX_FLOPS = 16384;
localparam int CORE_PULSE_EDGES = 4;       // rst_n in test mode: two reset registers to the partitions' logic
localparam int LINK_PULSE_EDGES = 2;       // link_rst_n in test mode

logic              clk = 1'b0;
logic              core_reset_n = 1'b1;
logic              link_reset_n = 1'b1;
logic              scan_en = 1'b0;
logic              test_mode = 1'b0;
logic [CHAINS-1:0] scan_in = '0;
wire  [CHAINS-1:0] scan_out;

// A partition's data inputs are left open, since the shift path does not read them. The top's stream inputs
// are held idle, so that the link side takes no unknown beat while the core is reset alone.
`SCAN_DUT dut (
`ifdef SCAN_LINK_CLOCK
  .link_clk      (clk),
  .link_rst_n    (link_reset_n),
  .s_llr_tdata   (128'h0),
  .s_llr_tvalid  (1'b0),
  .s_llr_tlast   (1'b0),
  .m_bits_tready (1'b0),
`endif
  .clk        (clk),
  .rst_n      (core_reset_n),
  .scan_en    (scan_en),
  .test_mode  (test_mode),
  .scan_in    (scan_in),
  .scan_out   (scan_out)
);

// CHAIN LENGTHS
// One line a chain, as the stitch report writes it: chain INDEX DOMAIN LENGTH flops.
int lengths [CHAINS];
string domains [CHAINS];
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
    domains[index] = domain;
    if (length > MAX_FLOPS)
      $fatal(1, "SCAN FAIL: chain %0d is longer than %0d flops", index, MAX_FLOPS);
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
int edges = 0;
int checked [CHAINS];
int wrong [CHAINS];
int errors = 0;
int gated_wrong = 0;

task automatic clock_edge();
  #(SHIFT_PERIOD / 2.0) clk = 1'b1;
  edges++;
  #(SHIFT_PERIOD / 2.0) clk = 1'b0;
endtask

task automatic shift_check();
  int total;
  logic expected;
  test_mode = 1'b1;
  scan_en = 1'b1;
  total = longest + longest + FIXED_BITS;
  for (int k = 1; k <= total; k++) begin
    foreach (scan_in[c]) scan_in[c] = pattern_bit(c, k);
    clock_edge();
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
endtask

// CHAIN IMAGES
// An image is what a chain gives at scan_out before each of the next shift edges. Loading image D over E
// edges applies D[j] ^ L[0] before edge E - L + 1 + j, and the same pass unloads the image held before it.
logic loading [CHAINS][MAX_FLOPS];
logic unloaded [CHAINS][MAX_FLOPS];
logic reset_a [CHAINS][MAX_FLOPS];
logic reset_b [CHAINS][MAX_FLOPS];
logic pulse_a [CHAINS][MAX_FLOPS];

task automatic shift_images();
  test_mode = 1'b1;
  scan_en = 1'b1;
  for (int k = 1; k <= longest; k++) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (k <= lengths[c])
        unloaded[c][k - 1] = scan_out[c];
      scan_in[c] = k > longest - lengths[c] ? loading[c][k - longest + lengths[c] - 1] ^ lengths[c][0] : 1'b0;
    end
    clock_edge();
  end
endtask

function automatic logic image_bit(int c, int j, int salt);
  return pattern_bit(c, FIXED_BITS + 1 + j + salt * MAX_FLOPS);
endfunction

// Chains of the domain under test take a drawn image, or its inverse, and the others the reset image.
task automatic prepare(string domain, logic inverted);
  for (int c = 0; c < CHAINS; c++)
    for (int j = 0; j < lengths[c]; j++)
      loading[c][j] = domains[c] == domain ? image_bit(c, j, 1) ^ inverted : reset_a[c][j];
endtask

// REFERENCE RESET
// A flop that ends with the same known value from an image and from its inverse is one that the reset sets.
// The reference is as short as the pulses below, so that no flop counts that only a long reset flushes. At the
// top both pins are low together in test mode. A partition has no synchronizer, and takes its pin in
// functional mode.
task automatic reference_reset();
  scan_en = 1'b0;
`ifdef SCAN_LINK_CLOCK
  test_mode = 1'b1;
`else
  test_mode = 1'b0;
`endif
  core_reset_n = 1'b0;
  link_reset_n = 1'b0;
  repeat (CORE_PULSE_EDGES) clock_edge();
  core_reset_n = 1'b1;
  link_reset_n = 1'b1;
  #(SHIFT_PERIOD / 4.0);
endtask

int reset_flops [CHAINS];

task automatic find_reset_flops();
  for (int c = 0; c < CHAINS; c++) begin
    for (int j = 0; j < lengths[c]; j++)
      loading[c][j] = image_bit(c, j, 0);
  end
  shift_images();
  reference_reset();
  for (int c = 0; c < CHAINS; c++)
    for (int j = 0; j < lengths[c]; j++)
      loading[c][j] = !image_bit(c, j, 0);
  shift_images();
  for (int c = 0; c < CHAINS; c++)
    for (int j = 0; j < lengths[c]; j++)
      reset_a[c][j] = unloaded[c][j];
  reference_reset();
  for (int c = 0; c < CHAINS; c++)
    for (int j = 0; j < lengths[c]; j++)
      loading[c][j] = reset_a[c][j];
  shift_images();
  for (int c = 0; c < CHAINS; c++) begin
    reset_flops[c] = 0;
    for (int j = 0; j < lengths[c]; j++) begin
      reset_b[c][j] = unloaded[c][j];
      if (!$isunknown(reset_a[c][j]) && reset_a[c][j] === reset_b[c][j])
        reset_flops[c]++;
    end
  end
endtask

// RESET PINS IN TEST MODE
// In test mode each synchronized reset follows its pin, so a pulse shorter than the synchronizer and the
// handshake must set every flop of its domain that the reference sets, whatever the chains held.
// Chains of the other domain are loaded with their reset image and stay out of reset.
task automatic pulse(string domain, int pulse_edges);
  scan_en = 1'b0;
  test_mode = 1'b1;
  if (domain == "link_clk")
    link_reset_n = 1'b0;
  else
    core_reset_n = 1'b0;
  repeat (pulse_edges) clock_edge();
  core_reset_n = 1'b1;
  link_reset_n = 1'b1;
  #(SHIFT_PERIOD / 4.0);
endtask

int pulse_wrong = 0;

task automatic check_pulse(string pin, string domain, int pulse_edges);
  int tested;
  int bad [CHAINS];
  int same;
  prepare(domain, 1'b0);
  shift_images();
  pulse(domain, pulse_edges);
  prepare(domain, 1'b1);
  shift_images();
  for (int c = 0; c < CHAINS; c++)
    for (int j = 0; j < lengths[c]; j++)
      pulse_a[c][j] = unloaded[c][j];
  pulse(domain, pulse_edges);
  loading = reset_a;
  shift_images();
  tested = 0;
  for (int c = 0; c < CHAINS; c++) begin
    if (domains[c] != domain)
      continue;
    tested++;
    bad[c] = 0;
    same = 0;
    if (reset_flops[c] == 0) begin
      errors++;
      pulse_wrong++;
      $error("SCAN: reset by %s: no flop of chain %0d is set by the reference reset", pin, c);
    end
    for (int j = 0; j < lengths[c]; j++) begin
      if ($isunknown(reset_a[c][j]) || reset_a[c][j] !== reset_b[c][j])
        continue;
      if ($isunknown(pulse_a[c][j]) || pulse_a[c][j] !== unloaded[c][j]) begin
        bad[c]++;
        errors++;
        pulse_wrong++;
        if (pulse_wrong <= 20)
          $error("SCAN: reset by %s: flop %0d of chain %0d gave %b and %b from inverse loads, the reference reset sets %b",
                 pin, j, c, pulse_a[c][j], unloaded[c][j], reset_a[c][j]);
      end else if (unloaded[c][j] === reset_a[c][j]) begin
        same++;
      end
    end
    $display("SCAN reset %s chain %2d: %5d flops set by the reference reset, %5d not set by the pulse, %5d equal",
             pin, c, reset_flops[c], bad[c], same);
  end
  if (tested == 0) begin
    errors++;
    $error("SCAN: reset by %s: no chain in domain %s", pin, domain);
  end
endtask

// RUN
// Each chain of SDFH cells links QN to the next SI, so every cell inverts: a bit leaves a chain of
// length L inverted when L is odd. The bit applied before edge k is at scan_out from edge k + L - 1
// until edge k + L.
initial begin : shift
  #1;
  foreach (checked[c]) checked[c] = 0;
  foreach (wrong[c]) wrong[c] = 0;
  shift_check();

  // Resets in test mode, then the chains must still shift
  find_reset_flops();
  check_pulse("rst_n", "clk", CORE_PULSE_EDGES);
`ifdef SCAN_LINK_CLOCK
  check_pulse("link_rst_n", "link_clk", LINK_PULSE_EDGES);
`endif
  shift_check();

  // GATED OUTPUTS
  // Every chain leaves through an AND with scan_en, so each scan output must stay low while
  // scan_en is low, as in functional operation. The top's functional constraints rely on it.
  scan_en = 1'b0;
  test_mode = 1'b0;
  for (int k = 0; k <= GATED_EDGES; k++) begin
    if (k > 0)
      clock_edge();
    else
      #(SHIFT_PERIOD / 2.0);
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
  $display("SCAN resets in test mode: %0d flops not set by their pin's pulse", pulse_wrong);
  if (errors == 0) begin
    $display("SCAN PASS: %0d chains, %0d edges", CHAINS, edges);
  end else begin
    $display("SCAN FAIL: %0d wrong bits", errors);
    $error("SCAN FAIL");
  end
  $finish;
end

endmodule
