// Testbench of the Viterbi path (feed, branch metrics, ACS array, best state, traceback) against vectors
// written by viterbi_reference.py.
`timescale 1ns/1ps
module viterbi_tb;

reg          clk = 1'b0;
reg          rst_n = 1'b0;
reg          word_valid = 1'b0;
reg  [127:0] word = 0;
reg          word_first = 1'b0;
reg          word_last = 1'b0;
reg  [2:0]   word_start = 0;
reg  [3:0]   word_count = 0;
reg          rate_third = 1'b0;
reg  [20:0]  generator = 0;
reg  [8:0]   length = 0;
reg  [7:0]   wrap = 0;
reg          send = 1'b0;

wire         step_valid;
wire [23:0]  step_llr;
wire         step_first;
wire         step_last;
wire         step_slot;
wire [1983:0] branch;
wire [767:0] metric;
wire [767:0] parked;
wire [767:0] read_metric;
wire [63:0]  decision;
reg          branch_valid;
reg          branch_first;
reg          branch_last;
reg          branch_slot;
reg          acs_step;
reg          done_valid;
reg          done_first;
reg          done_last;
reg          done_slot;
reg          acs_first;
reg          acs_last;
reg          acs_slot;
wire         best_valid;
wire [5:0]   best;
wire         beat_valid;
wire [63:0]  beat;
wire         beat_first;
wire         beat_last;
wire         held;
wire         idle;

viterbi_feed u_feed (
  .clk (clk), .rst_n (rst_n), .word_valid (word_valid), .word (word), .word_first (word_first),
  .word_last (word_last), .word_slot (1'b0), .word_start (word_start), .word_count (word_count),
  .word_rate (rate_third), .word_generator (generator), .step_valid (step_valid), .step_llr (step_llr), .step_first (step_first),
  .step_last (step_last), .step_slot (step_slot), .step_rate (), .step_generator ()
);

branch_metric u_branch (
  .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0), .candidate_enable (step_valid), .turbo (1'b0),
  .backward (1'b0), .rate_third (rate_third), .code_llr (step_llr), .window_candidate (320'd0), .window_difference (352'd0),
  .generator (generator), .branch_enable (branch_valid), .branch (branch)
);

acs_array u_acs (
  .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0), .step_next (branch_valid),
  .source_early ({3'b000, ~step_first}), .park_next (1'b0), .initial_metric (768'd0), .branch_metric (branch),
  .metric (metric), .parked (parked), .read_metric (read_metric), .decision (decision)
);

always @(posedge clk) begin
  branch_valid <= step_valid;
  branch_first <= step_first;
  branch_last <= step_last;
  branch_slot <= step_slot;
  acs_step <= branch_valid;
  acs_first <= branch_first;
  acs_last <= branch_last;
  acs_slot <= branch_slot;
  done_valid <= acs_step;
  done_first <= acs_first;
  done_last <= acs_last;
  done_slot <= acs_slot;
end

best_state u_best (
  .clk (clk), .rst_n (rst_n), .capture (done_valid & done_last), .metric (metric), .valid (best_valid),
  .state (best)
);

viterbi_traceback u_traceback (
  .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0), .step_done (done_valid),
  .step_first (done_first), .step_last (done_last), .step_slot (done_slot), .decision (decision),
  .best_valid (best_valid),
  .best (best), .length (length), .wrap (wrap), .send (send), .beat_valid (beat_valid), .beat (beat),
  .beat_first (beat_first), .beat_last (beat_last), .held (held), .idle (idle)
);

always #0.4545 clk = ~clk;

integer file;
reg [8*256-1:0] path;
integer code;
integer run;
integer words;
integer index;
integer beats;
integer errors = 0;
integer checked = 0;
integer timeout;
reg [7:0] kind;
reg [127:0] value;
integer a;
integer b;
integer c;
integer d;
reg [63:0] expected [0:3];
integer expected_beats;
integer got;

initial begin
  if (!$value$plusargs("viterbi=%s", path))
    path = "viterbi_vectors.txt";
  file = $fopen(path, "r");
  if (file == 0) begin
    $display("BENCH FAIL no vectors");
    $finish;
  end
  repeat (4) @(posedge clk);
  rst_n <= 1'b1;
  @(negedge clk);
  for (run = 0; run < 4; run = run + 1) begin
    code = $fscanf(file, " %c %h %h %h %h %h", kind, a, b, c, d, words);
    length = a;
    wrap = b;
    rate_third = c;
    generator = d;
    for (index = 0; index < words; index = index + 1) begin
      code = $fscanf(file, " %c %h %h %h %h %h", kind, value, a, b, c, d);
      word_valid = 1'b1;
      word = value;
      word_start = a;
      word_count = b;
      word_first = c;
      word_last = d;
      @(negedge clk);
      word_valid = 1'b0;
      repeat (b - 1) @(negedge clk);
    end
    expected_beats = (length + 63) / 64;
    for (index = 0; index < expected_beats; index = index + 1)
      code = $fscanf(file, " %c %h", kind, expected[index]);
    timeout = 0;
    while (!held && timeout < 2000) begin
      @(negedge clk);
      timeout = timeout + 1;
    end
    send = 1'b1;
    @(negedge clk);
    send = 1'b0;
    got = 0;
    timeout = 0;
    while (got < expected_beats && timeout < 50) begin
      @(posedge clk);
      #0.1;
      if (beat_valid) begin
        checked = checked + 1;
        if (beat !== expected[got] || beat_first !== (got == 0) || beat_last !== (got == expected_beats - 1)) begin
          errors = errors + 1;
          $display("run %0d beat %0d: %h expected %h (first %b last %b)", run, got, beat, expected[got],
                   beat_first, beat_last);
        end
        got = got + 1;
      end
      timeout = timeout + 1;
    end
    if (got != expected_beats) begin
      errors = errors + 1;
      $display("run %0d: %0d beats of %0d", run, got, expected_beats);
    end
    @(negedge clk);
  end
  $display("FIGURE viterbi_beats %0d", checked);
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL %0d errors", errors);
  $finish;
end

endmodule
