// Shifts a pattern through every scan chain of a stitched netlist and checks what leaves each scan output.
module scan_flush_tb;

timeunit 1ns;
timeprecision 1ps;

localparam int CHAINS = `SCAN_CHAINS;
localparam real SHIFT_PERIOD = 10.0;       // 100 MHz scan shift
localparam int FIXED_BITS = 64;            // 0011 repeated, then drawn bits
localparam int GATED_EDGES = 8;            // functional edges with scan_en low after the shift
localparam int MAX_FLOPS = 16384;
localparam int CORE_PULSE_EDGES = 2;       // rst_n in test mode: the reset registers, then the logic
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

task automatic shift_images();
  test_mode = 1'b1;
  scan_en = 1'b1;

  // The first bit is read only after the output gate has passed it, since scan_en has just risen.
  #(SHIFT_PERIOD / 4.0);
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

// RESET ACTIONS
// A flop is set by a pulse when it ends with the same known value from every load: IMAGES drawn images and
// their inverses. It must end with the value that the RTL's reset gives it, which +reset_expected lists
// for each pin and chain as the flops show it at scan_out, from the flop next to scan_out on, with - for a
// flop that the reset need not set.
localparam int IMAGES = 2;
localparam int ACTION_CORE_PULSE = 0;
localparam int ACTION_LINK_PULSE = 1;
localparam int PINS = 2;
localparam string PIN_NAMES [PINS] = '{"rst_n", "link_rst_n"};
localparam int PIN_EDGES [PINS] = '{CORE_PULSE_EDGES, LINK_PULSE_EDGES};

logic  settled_value [CHAINS][MAX_FLOPS];
logic  settled [CHAINS][MAX_FLOPS];
string expected [PINS][CHAINS];
int    follow_wrong = 0;
int    ready_wrong = 0;

task automatic read_expected();
  string path;
  string word;
  string name;
  string marks;
  int file;
  int fields;
  int edge_count;
  int chain;
  int pin;
  pin = -1;
  if (!$value$plusargs("reset_expected=%s", path))
    $fatal(1, "SCAN FAIL: no +reset_expected=FILE");
  file = $fopen(path, "r");
  if (file == 0)
    $fatal(1, "SCAN FAIL: cannot read %s", path);
  while ($fscanf(file, " %s", word) == 1) begin
    if (word == "pin") begin
      fields = $fscanf(file, " %s edges %d", name, edge_count);
      pin = -1;
      foreach (PIN_NAMES[p])
        if (PIN_NAMES[p] == name)
          pin = p;
      if (fields != 2 || pin < 0)
        $fatal(1, "SCAN FAIL: unreadable pin line in %s", path);
      if (edge_count != PIN_EDGES[pin])
        $fatal(1, "SCAN FAIL: %s expects a pulse of %0d edges and the bench gives %0d", path, edge_count,
               PIN_EDGES[pin]);
    end else if (word == "chain" && pin >= 0) begin
      fields = $fscanf(file, " %d %s", chain, marks);
      if (fields != 2 || chain < 0 || chain >= CHAINS || marks.len() != lengths[chain])
        $fatal(1, "SCAN FAIL: the values of chain %0d in %s do not fit its %0d flops", chain, path,
               chain >= 0 && chain < CHAINS ? lengths[chain] : 0);
      expected[pin][chain] = marks;
    end else begin
      $fatal(1, "SCAN FAIL: unreadable word %s in %s", word, path);
    end
  end
  $fclose(file);
endtask

// The partitions' reset ports carry the output of the top's choice, so in test mode they must equal the pin.
task automatic check_follow(string when);
`ifdef SCAN_LINK_CLOCK
  logic [4:0] ports;
  ports = {dut.u_bank.rst_n, dut.u_cluster_3.rst_n, dut.u_cluster_2.rst_n, dut.u_cluster_1.rst_n,
           dut.u_cluster_0.rst_n};
  if (ports !== {5{core_reset_n}}) begin
    errors++;
    follow_wrong++;
    if (follow_wrong <= 10)
      $error("SCAN: %s: the partitions' reset ports (bank, clusters 3 to 0) are %b with the rst_n pin %b", when,
             ports, core_reset_n);
  end
`endif
endtask

// In test mode the link logic takes link_rst_n, so s_llr_tready is low from the first edge with the pin low.
task automatic check_ready(int edge_index);
`ifdef SCAN_LINK_CLOCK
  if (edge_index > 0 && dut.s_llr_tready !== 1'b0) begin
    errors++;
    ready_wrong++;
    if (ready_wrong <= 10)
      $error("SCAN: s_llr_tready is %b after %0d edges with link_rst_n low in test mode", dut.s_llr_tready,
             edge_index);
  end
`endif
endtask

task automatic apply_action(int action);
  scan_en = 1'b0;
  test_mode = 1'b1;
  if (action == ACTION_CORE_PULSE) begin
    core_reset_n = 1'b0;
    for (int k = 0; k < CORE_PULSE_EDGES; k++) begin
      #(SHIFT_PERIOD / 4.0);
      check_follow("capture with rst_n low");
      #(SHIFT_PERIOD / 4.0);
      clock_edge();
      #0;
    end
  end else begin
    link_reset_n = 1'b0;
    for (int k = 0; k < LINK_PULSE_EDGES; k++) begin
      clock_edge();
      #(SHIFT_PERIOD / 4.0);
      check_ready(k + 1);
    end
  end
  core_reset_n = 1'b1;
  link_reset_n = 1'b1;
  #(SHIFT_PERIOD / 4.0);
endtask

task automatic settle(int action);
  for (int load = 0; load <= 2 * IMAGES; load++) begin
    for (int c = 0; c < CHAINS; c++)
      for (int j = 0; j < lengths[c]; j++)
        loading[c][j] = load < 2 * IMAGES ? image_bit(c, j, 1 + load / 2) ^ load[0] : 1'b0;
    shift_images();
    for (int c = 0; c < CHAINS; c++)
      for (int j = 0; j < lengths[c]; j++)
        if (load == 1) begin
          settled_value[c][j] = unloaded[c][j];
          settled[c][j] = !$isunknown(unloaded[c][j]);
        end else if (load > 1) begin
          settled[c][j] &= unloaded[c][j] === settled_value[c][j];
        end
    if (load < 2 * IMAGES)
      apply_action(action);
  end
endtask

int pulse_wrong = 0;

// Every flop that the RTL's reset sets must take its reset value from the pulse, whatever was loaded.
task automatic check_pulse(int action);
  int pin;
  int must;
  int bad;
  int total;
  logic value;
  pin = action == ACTION_CORE_PULSE ? 0 : 1;
  total = 0;
  for (int c = 0; c < CHAINS; c++)
    if (expected[pin][c].len() == 0)
      $fatal(1, "SCAN FAIL: no values of chain %0d for %s", c, PIN_NAMES[pin]);
  settle(action);
  for (int c = 0; c < CHAINS; c++) begin
    must = 0;
    bad = 0;
    for (int j = 0; j < lengths[c]; j++) begin
      if (expected[pin][c].getc(j) == "-")
        continue;
      must++;
      value = expected[pin][c].getc(j) == "1";
      if (!settled[c][j] || settled_value[c][j] !== value) begin
        bad++;
        errors++;
        pulse_wrong++;
        if (pulse_wrong <= 20)
          $error("SCAN: reset by %s: flop %0d of chain %0d is not set to %b by the test-mode pulse", PIN_NAMES[pin],
                 j, c, value);
      end
    end
    total += must;
    if (must > 0)
      $display("SCAN reset %s chain %2d: %5d flops that the reset sets, %5d not set to their reset value",
               PIN_NAMES[pin], c, must, bad);
  end
  if (total == 0) begin
    errors++;
    $error("SCAN: reset by %s: no flop to judge", PIN_NAMES[pin]);
  end
endtask

// The tester changes the pins only while scan_en is high, and the choice follows them there too.
task automatic check_follow_in_shift();
  test_mode = 1'b1;
  scan_en = 1'b1;
  for (int k = 0; k < 8; k++) begin
    core_reset_n = k[0];
    #(SHIFT_PERIOD / 4.0);
    check_follow("shift");
    clock_edge();
  end
  core_reset_n = 1'b1;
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
  if ($test$plusargs("reset_pulses")) begin
    read_expected();
`ifdef SCAN_LINK_CLOCK
    check_follow_in_shift();
    check_pulse(ACTION_CORE_PULSE);
    check_pulse(ACTION_LINK_PULSE);
`else
    check_pulse(ACTION_CORE_PULSE);
`endif
    shift_check();
  end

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
  $display("SCAN resets in test mode: %0d flops not set to their reset value by the pulses", pulse_wrong);
`ifdef SCAN_LINK_CLOCK
  $display("SCAN resets in test mode: %0d samples of the partitions' reset ports unlike rst_n, %0d of s_llr_tready high with link_rst_n low",
           follow_wrong, ready_wrong);
`endif
  if (errors == 0) begin
    $display("SCAN PASS: %0d chains, %0d edges", CHAINS, edges);
  end else begin
    $display("SCAN FAIL: %0d wrong bits", errors);
    $error("SCAN FAIL");
  end
  $finish;
end

endmodule
