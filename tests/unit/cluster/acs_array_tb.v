// Self-checking testbench of the ACS array against a state-indexed trellis reference.
`timescale 1ns/1ps
module acs_array_tb;

localparam LANES = 16;

reg                 clk = 1'b0;
reg                 rst_n = 1'b0;
reg                 turbo = 1'b0;
reg                 step = 1'b0;
reg                 swap = 1'b0;
reg                 start = 1'b0;
reg                 start_pending = 1'b0;
reg  [LANES/2-1:0]  load_window = 0;
reg  [LANES*48-1:0] load_metric = 0;
reg  [LANES/2-1:0]  load_flag = 0;
reg  [LANES*80-1:0] branch_metric = 0;
wire [LANES*48-1:0] metric;
wire [LANES*48-1:0] parked;
wire [LANES/2-1:0]  flag;
wire [LANES*4-1:0]  decision;

integer model_metric [0:63];
integer model_next [0:63];
integer model_decision [0:63];
integer model_parked [0:63];
reg     model_flag [0:7];
reg     model_parked_flag [0:7];
integer t;
integer ca;
integer cb;
integer errors = 0;
integer checks = 0;
integer cycle;
integer s;
integer a;
integer b;
integer sa;
integer sb;
integer best;
integer pass;
integer seed = 7;

acs_array #(.LANES(LANES)) dut (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (1'b0),
  .test_mode     (1'b0),
  .turbo         (turbo),
  .step          (step),
  .swap          (swap),
  .start         (start),
  .load_window   (load_window),
  .load_metric   (load_metric),
  .load_flag     (load_flag),
  .branch_metric (branch_metric),
  .metric        (metric),
  .parked        (parked),
  .flag          (flag),
  .decision      (decision)
);

always #0.4545 clk = ~clk;

function integer limit;
  input integer value;
  input reg     normalize;
  integer v;
  begin
    v = normalize ? value - 2048 : value;
    if (v < 0)
      v = 0;
    if (v > 4095)
      v = 4095;
    limit = v;
  end
endfunction

// Window mode holds eight 8-state trellises, Viterbi mode one of 64 states, both with predecessors
// (s >> 1) and (s >> 1) + half of the trellis size.
task model_step;
  integer any_high [0:7];
  integer w;
  integer all_high;
  begin
    for (w = 0; w < 8; w = w + 1)
      any_high[w] = 0;
    all_high = 0;
    for (s = 0; s < 64; s = s + 1) begin
      if (model_metric[s] >= 2048) begin
        any_high[s/8] = 1;
        all_high = 1;
      end
    end
    for (s = 0; s < 64; s = s + 1) begin
      if (turbo) begin
        a = (s / 8) * 8 + (s % 8) / 2;
        b = a + 4;
      end else begin
        a = s / 2;
        b = s / 2 + 32;
      end
      ca = limit(model_metric[a] + branch_metric[(s*2)*10 +: 10], model_flag[s/8]);
      cb = limit(model_metric[b] + branch_metric[(s*2+1)*10 +: 10], model_flag[s/8]);
      model_decision[s] = (cb > ca) ? 1 : 0;
      model_next[s] = (cb > ca) ? cb : ca;
    end
    for (w = 0; w < 8; w = w + 1) begin
      t = !model_flag[w] && (turbo ? any_high[w] != 0 : all_high != 0);
      if (swap) begin
        model_flag[w] = model_parked_flag[w];
        model_parked_flag[w] = t;
      end else begin
        model_flag[w] = t;
      end
    end
    for (s = 0; s < 64; s = s + 1) begin
      if (swap) begin
        model_metric[s] = model_parked[s];
        model_parked[s] = model_next[s];
      end else begin
        model_metric[s] = model_next[s];
      end
    end
  end
endtask

task compare;
  begin
    for (s = 0; s < 64; s = s + 1) begin
      checks = checks + 1;
      if (metric[s*12 +: 12] !== model_metric[s][11:0] || parked[s*12 +: 12] !== model_parked[s][11:0] ||
          decision[s] !== model_decision[s][0]) begin
        errors = errors + 1;
        if (errors < 10)
          $display("mismatch cycle %0d pass %0d state %0d: metric %0d expected %0d, decision %b expected %0d",
                   cycle, pass, s, metric[s*12 +: 12], model_metric[s], decision[s], model_decision[s]);
      end
    end
  end
endtask

initial begin
  for (s = 0; s < 8; s = s + 1) begin
    model_flag[s] = 1'b0;
    model_parked_flag[s] = 1'b0;
  end
  repeat (3) @(posedge clk);
  rst_n <= 1'b1;
  for (pass = 0; pass < 6; pass = pass + 1) begin
    // LOAD
    @(negedge clk);
    turbo = pass[0];
    load_window = 8'hff;
    for (s = 0; s < 64; s = s + 1) begin
      model_parked[s] = model_metric[s];
      model_metric[s] = (pass < 2) ? (($random(seed) & 32'h7fffffff) % 512) :
                        (pass < 4) ? 1800 + (($random(seed) & 32'h7fffffff) % 400) : 3700 + (($random(seed) & 32'h7fffffff) % 396);
      load_metric[s*12 +: 12] = model_metric[s][11:0];
    end
    load_flag = (pass == 5) ? 8'ha5 : 8'h00;
    for (s = 0; s < 8; s = s + 1)
      model_flag[s] = load_flag[s];
    @(negedge clk);
    load_window = 8'h00;
    swap = 1'b1;
    for (s = 0; s < 8; s = s + 1) begin
      t = model_flag[s];
      model_flag[s] = model_parked_flag[s];
      model_parked_flag[s] = t;
    end
    for (s = 0; s < 64; s = s + 1) begin
      t = model_metric[s];
      model_metric[s] = model_parked[s];
      model_parked[s] = t;
    end
    @(negedge clk);
    swap = 1'b0;
    load_window = 8'hff;
    for (s = 0; s < 64; s = s + 1) begin
      model_metric[s] = (pass < 2) ? (($random(seed) & 32'h7fffffff) % 512) :
                        (pass < 4) ? 1800 + (($random(seed) & 32'h7fffffff) % 400) : 3700 + (($random(seed) & 32'h7fffffff) % 396);
      load_metric[s*12 +: 12] = model_metric[s][11:0];
    end
    for (s = 0; s < 8; s = s + 1)
      model_flag[s] = load_flag[s];
    @(negedge clk);
    load_window = 8'h00;
    @(negedge clk);
    // RUN
    for (cycle = 0; cycle < 300; cycle = cycle + 1) begin
      start_pending = start;
      step = start_pending || ((($random(seed) & 32'h7fffffff) % 8)) != 0;
      swap = turbo && !start_pending && ((($random(seed) & 32'h7fffffff) % 3) == 0);
      if (start_pending) begin
        for (s = 0; s < 64; s = s + 1)
          model_metric[s] = 0;
        for (s = 0; s < 8; s = s + 1)
          model_flag[s] = 1'b0;
      end
      start = !turbo && ((($random(seed) & 32'h7fffffff) % 25) == 0);
      for (s = 0; s < 128; s = s + 1)
        branch_metric[s*10 +: 10] = (pass == 3) ? 10'd762 - ((($random(seed) & 32'h7fffffff) % 40)) : (($random(seed) & 32'h7fffffff) % 763);
      if (step) begin
        model_step;
      end else if (swap) begin
        for (s = 0; s < 8; s = s + 1) begin
          t = model_flag[s];
          model_flag[s] = model_parked_flag[s];
          model_parked_flag[s] = t;
        end
        for (s = 0; s < 64; s = s + 1) begin
          t = model_metric[s];
          model_metric[s] = model_parked[s];
          model_parked[s] = t;
        end
      end
      @(negedge clk);
      if (step)
        compare;
    end
    step = 1'b0;
    swap = 1'b0;
    start = 1'b0;
    start_pending = 1'b0;
  end
  $display("FIGURE acs_checks %0d", checks);
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL %0d mismatches", errors);
  $finish;
end

endmodule
