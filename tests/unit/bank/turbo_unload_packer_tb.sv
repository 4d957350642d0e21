// Turbo unload packing: rows of every window count, back to back and with gaps, against the step-major bit order.
module turbo_unload_packer_tb;

logic clk = 0;
logic rst_n = 0;
logic row_command = 0;
logic row_last = 0;
logic [2:0] window_log2 = 0;
logic beat_reserve;
logic [31:0] row_signs = 0;
logic beat_valid;
logic [63:0] beat_data;

turbo_unload_packer u_dut (
  .clk          (clk),
  .rst_n        (rst_n),
  .row_command  (row_command),
  .row_last     (row_last),
  .window_log2  ({8{window_log2}}),
  .beat_reserve (beat_reserve),
  .row_signs    (row_signs),
  .beat_valid   (beat_valid),
  .beat_data    (beat_data)
);

always #5 clk = ~clk;

int errors = 0;
int checks = 0;
int cycle = 0;
logic [31:0] signs_at [int];
logic [63:0] expected [$];
int reserves = 0;

always @(posedge clk) cycle <= cycle + 1;

// the row read returns its signs two cycles after its command
always @(negedge clk) begin
  row_signs = signs_at.exists(cycle - 2) ? signs_at[cycle - 2] : $urandom;
end

always @(posedge clk) begin
  if (rst_n && beat_valid) begin
    checks++;
    if (expected.size() == 0) begin
      errors++;
      $display("cycle %0d: beat without a complete row set", cycle);
    end else begin
      if (beat_data !== expected[0]) begin
        errors++;
        if (errors < 5) $display("cycle %0d: beat %h, expected %h", cycle, beat_data, expected[0]);
      end
      void'(expected.pop_front());
    end
  end
  if (rst_n && beat_reserve) reserves++;
end

task automatic unload(int log2w, int rows, bit gaps);
  int windows;
  logic [63:0] beat;
  int bit_count;
  windows = 1 << log2w;
  beat = 0;
  bit_count = 0;
  @(negedge clk);
  window_log2 = log2w;
  @(negedge clk);
  for (int t = 0; t < rows; t++) begin
    logic [31:0] signs;
    signs = $urandom;
    for (int w = 0; w < windows; w++) begin
      beat[bit_count] = signs[w];
      bit_count++;
    end
    if (bit_count == 64 || t == rows - 1) begin
      expected.push_back(beat);
      beat = 0;
      bit_count = 0;
    end
    row_command = 1;
    row_last = t == rows - 1;
    signs_at[cycle] = signs;
    @(negedge clk);
    row_command = 0;
    row_last = 0;
    if (gaps) repeat ($urandom_range(2)) @(negedge clk);
  end
  repeat (5) @(negedge clk);
endtask

initial begin
  int beats_expected;
  repeat (3) @(negedge clk);
  rst_n = 1;
  beats_expected = 0;
  for (int log2w = 0; log2w <= 5; log2w++) begin
    for (int pass = 0; pass < 2; pass++) begin
      int rows;
      rows = (pass == 0) ? 130 >> log2w : 7 + $urandom_range(40);
      if (rows < 3) rows = 3;
      beats_expected += ((rows << log2w) + 63) / 64;
      unload(log2w, rows, pass == 1);
    end
  end
  if (expected.size() != 0) begin
    errors++;
    $display("%0d beats never left", expected.size());
  end
  if (reserves != beats_expected || checks != beats_expected) begin
    errors++;
    $display("%0d reserves and %0d beats, expected %0d", reserves, checks, beats_expected);
  end
  $display("%0d beats", checks);
  if (errors == 0) $display("BENCH PASS");
  else $display("BENCH FAIL %0d errors", errors);
  $finish;
end

initial begin
  #200000;
  $display("BENCH FAIL watchdog");
  $finish;
end

endmodule
