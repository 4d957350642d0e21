// Window exchange against the full QPP formula, both directions, all window counts, with each map form.
module permutation_network_tb;

localparam PORTS = 32;
localparam BITS = 16;

logic clk = 0;
logic rst_n = 0;
logic block_load = 0;
logic step_load = 0;
logic scatter = 0;
logic [2:0] window_log2 = 0;
logic [4:0] linear = 0;
logic [4:0] offset = 0;
logic [4:0] square = 0;
logic [PORTS*BITS-1:0] data_in;
logic [PORTS*BITS-1:0] data_out;
logic split_step = 0;
logic split_map = 0;
logic [PORTS*BITS-1:0] split_out;
logic [PORTS*BITS-1:0] binary_out;

integer errors = 0;
integer checks = 0;

permutation_network u_dut (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (1'b0),
  .test_mode    (1'b0),
  .block_load   (block_load),
  .window_log2  ({8{window_log2}}),
  .square       ({8{square}}),
  .step_load    (step_load),
  .map_load     (1'b0),
  .scatter      (scatter),
  .linear       ({8{linear}}),
  .offset       ({8{offset}}),
  .data_in      (data_in),
  .data_out     (data_out)
);

// the same network with its map settled over two cycles
permutation_network #(
  .SPLIT        (1)
) u_split (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (1'b0),
  .test_mode    (1'b0),
  .block_load   (block_load),
  .window_log2  ({8{window_log2}}),
  .square       ({8{square}}),
  .step_load    (split_step),
  .map_load     (split_map),
  .scatter      (scatter),
  .linear       ({8{linear}}),
  .offset       ({8{offset}}),
  .data_in      (data_in),
  .data_out     (split_out)
);

// the split network with its targets held in binary
permutation_network #(
  .SPLIT        (1),
  .BINARY_MAP   (1)
) u_binary (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (1'b0),
  .test_mode    (1'b0),
  .block_load   (block_load),
  .window_log2  ({8{window_log2}}),
  .square       ({8{square}}),
  .step_load    (split_step),
  .map_load     (split_map),
  .scatter      (scatter),
  .linear       ({8{linear}}),
  .offset       ({8{offset}}),
  .data_in      (data_in),
  .data_out     (binary_out)
);

always #5 clk = ~clk;

// QPP parameters of a few LTE block sizes
int table_k  [6] = '{40, 48, 512, 1024, 2048, 6144};
int table_f1 [6] = '{3, 7, 31, 31, 31, 263};
int table_f2 [6] = '{10, 12, 64, 64, 64, 480};

function automatic longint qpp(longint k, longint f1, longint f2, longint i);
  return (f1 * i + f2 * i * i) % k;
endfunction

task automatic load_block(int k, int f2, int windows, int log2w);
  @(negedge clk);
  block_load = 1;
  window_log2 = log2w;
  square = (longint'(f2) * (k / windows)) % windows;
  @(negedge clk);
  block_load = 0;
  window_log2 = $urandom;
  square = $urandom;
endtask

task automatic check_step(int k, int f1, int f2, int windows, int log2w, int t, bit scatter_step);
  int length;
  longint c;
  int source [PORTS];
  logic [PORTS*BITS-1:0] expected;
  length = k / windows;
  c = longint'(f1) * t + longint'(f2) * t * t;

  // step control two cycles (split) or one cycle ahead of its items
  @(negedge clk);
  split_step = 1;
  scatter = scatter_step;
  linear = (f1 + 2 * f2 * t) % windows;
  offset = (c / length) % windows;
  @(negedge clk);
  split_step = 0;
  split_map = 1;
  step_load = 1;
  @(negedge clk);
  split_map = 0;
  step_load = 0;
  for (int w = 0; w < PORTS; w++)
    data_in[w*BITS +: BITS] = $urandom;
  #1;

  // reference straight from pi(w L + t)
  for (int w = 0; w < windows; w++) begin
    longint index;
    index = qpp(k, f1, f2, longint'(w) * length + t);
    if (index % length != qpp(k, f1, f2, t) % length) begin
      errors++;
      $display("offset differs between windows at k %0d t %0d", k, t);
    end
    source[w] = index / length;
  end
  expected = '0;
  for (int w = 0; w < windows; w++) begin
    if (scatter_step)
      expected[source[w]*BITS +: BITS] = data_in[w*BITS +: BITS];
    else
      expected[w*BITS +: BITS] = data_in[source[w]*BITS +: BITS];
  end
  checks++;
  if (data_out !== expected) begin
    errors++;
    if (errors < 5) $display("mismatch k %0d windows %0d t %0d scatter %0d", k, windows, t, scatter_step);
  end
  if (split_out !== expected) begin
    errors++;
    if (errors < 5) $display("split mismatch k %0d windows %0d t %0d scatter %0d", k, windows, t, scatter_step);
  end
  if (binary_out !== expected) begin
    errors++;
    if (errors < 5) $display("binary map mismatch k %0d windows %0d t %0d scatter %0d", k, windows, t, scatter_step);
  end
endtask

initial begin
  repeat (3) @(negedge clk);
  rst_n = 1;

  // each table entry must be a permutation
  foreach (table_k[n]) begin
    bit seen [];
    seen = new[table_k[n]];
    for (int i = 0; i < table_k[n]; i++) begin
      longint p;
      p = qpp(table_k[n], table_f1[n], table_f2[n], i);
      if (seen[p]) begin
        errors++;
        $display("table entry %0d is no permutation", table_k[n]);
        break;
      end
      seen[p] = 1;
    end
  end

  foreach (table_k[n]) begin
    for (int log2w = 0; log2w <= 5; log2w++) begin
      int windows;
      windows = 1 << log2w;
      if (table_k[n] % windows == 0 && table_k[n] / windows >= 4) begin
        load_block(table_k[n], table_f2[n], windows, log2w);
        for (int trial = 0; trial < 12; trial++) begin
          int t;
          t = (trial < 2) ? trial : $urandom_range(table_k[n] / windows - 1);
          check_step(table_k[n], table_f1[n], table_f2[n], windows, log2w, t, trial[0]);
        end
      end
    end
  end

  // idle control holds the last map
  begin
    logic [PORTS*BITS-1:0] held;
    held = data_out;
    @(negedge clk);
    linear = 5'd3;
    offset = 5'd9;
    @(negedge clk);
    if (data_out !== held) begin
      errors++;
      $display("map changed without step_load");
    end
  end

  $display("%0d steps checked", checks);
  if (errors == 0) $display("BENCH PASS");
  else $display("BENCH FAIL %0d errors", errors);
  $finish;
end

endmodule
