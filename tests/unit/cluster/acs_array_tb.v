// Self-checking testbench of the ACS array against a state-indexed trellis reference.
`timescale 1ns/1ps
module acs_array_tb;

localparam LANES = 16;

reg                  clk = 1'b0;
reg                  rst_n = 1'b0;
reg                  step_next = 1'b0;
reg  [3:0]           source_early = 4'd0;
reg  [3:0]           source_next = 4'd0;
reg                  park_next = 1'b0;
reg  [LANES*48-1:0]  initial_metric = 0;
reg  [LANES*124-1:0] branch_metric = 0;
wire [LANES*48-1:0]  metric;
wire [LANES*48-1:0]  parked;
wire [LANES*48-1:0]  read_metric;
wire [LANES*4-1:0]   decision;

integer model_active [0:63];
integer model_parked [0:63];
integer model_source [0:63];
integer model_next [0:63];
integer model_decision [0:63];
integer model_read [0:63];
reg     flag_active [0:7];
reg     flag_parked [0:7];
reg     flag_step [0:7];
reg     flag_new [0:7];
reg     crossed [0:7];
reg     step_q = 1'b0;
reg     park_q = 1'b0;
reg [3:0] source_q = 4'd0;
integer errors = 0;
integer checks = 0;
integer cycle;
integer s;
integer w;
integer a;
integer b;
integer ca;
integer cb;
integer ba;
integer bb;
integer pass;
integer any_all;
integer range_low;
integer seed = 7;

acs_array #(.LANES(LANES)) dut (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_en        (1'b0),
  .test_mode      (1'b0),
  .step_next      (step_next),
  .source_early   (source_early),
  .park_next      (park_next),
  .initial_metric (initial_metric),
  .branch_metric  (branch_metric),
  .metric         (metric),
  .parked         (parked),
  .read_metric    (read_metric),
  .decision       (decision)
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

function integer random_below;
  input integer bound;
  begin
    random_below = ($random(seed) & 32'h7fffffff) % bound;
  end
endfunction

// Source [0] is the active metrics through the 64-state shuffle, [1] the active, [2] the parked and
// [3] the initial metrics through the window shuffle, none the zero metrics of a run start.
task model_step;
  begin
    any_all = 0;
    for (s = 0; s < 64; s = s + 1)
      if (model_active[s] >= 2048)
        any_all = 1;
    for (w = 0; w < 8; w = w + 1)
      crossed[w] = 1'b0;
    for (s = 0; s < 64; s = s + 1) begin
      model_source[s] = source_q[2] ? model_parked[s] : source_q[3] ? initial_metric[s*12 +: 12] :
                        (source_q[0] | source_q[1]) ? model_active[s] : 0;
      model_read[s] = model_source[s];
      if (source_q[1] && model_active[s] >= 2048)
        crossed[s/8] = 1'b1;
      if (source_q[2] && model_parked[s] >= 2048)
        crossed[s/8] = 1'b1;
    end
    for (w = 0; w < 8; w = w + 1) begin
      if (source_q[0])
        crossed[w] = any_all != 0;
      flag_new[w] = !flag_step[w] && crossed[w];
    end
    for (s = 0; s < 64; s = s + 1) begin
      if (source_q[0]) begin
        a = s / 2;
        b = s / 2 + 32;
      end else begin
        a = (s / 8) * 8 + (s % 8) / 2;
        b = a + 4;
      end
      ba = branch_metric[s*31 +: 10];
      bb = branch_metric[s*31 + 10 +: 10];
      ca = limit(model_source[a] + ba, flag_step[s/8]);
      cb = limit(model_source[b] + bb, flag_step[s/8]);
      model_decision[s] = (cb > ca) ? 1 : 0;
      model_next[s] = (cb > ca) ? cb : ca;
    end
  end
endtask

task compare;
  begin
    for (s = 0; s < 64; s = s + 1) begin
      checks = checks + 1;
      if (metric[s*12 +: 12] !== model_active[s][11:0] || parked[s*12 +: 12] !== model_parked[s][11:0] ||
          decision[s] !== model_decision[s][0]) begin
        errors = errors + 1;
        if (errors < 10)
          $display("mismatch cycle %0d pass %0d state %0d: metric %0d expected %0d, parked %0d expected %0d",
                   cycle, pass, s, metric[s*12 +: 12], model_active[s], parked[s*12 +: 12], model_parked[s]);
      end
    end
  end
endtask

initial begin
  for (w = 0; w < 8; w = w + 1) begin
    flag_active[w] = 1'b0;
    flag_parked[w] = 1'b0;
    flag_step[w] = 1'b0;
  end
  repeat (3) @(posedge clk);
  rst_n <= 1'b1;
  @(negedge clk);
  // Pass 0 starts in the Viterbi trellis; later passes mix the window sources with parking.
  for (pass = 0; pass < 6; pass = pass + 1) begin
    range_low = (pass < 2) ? 0 : (pass < 4) ? 1800 : 3600;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      // STEP OF THIS CYCLE
      for (s = 0; s < 64; s = s + 1) begin
        ba = (pass == 3) ? 762 - random_below(40) : random_below(763);
        bb = (pass == 3) ? 762 - random_below(40) : random_below(763);
        branch_metric[s*31 +: 31] = {ba[10:0] - bb[10:0], bb[9:0], ba[9:0]};
        initial_metric[s*12 +: 12] = range_low + random_below(4096 - range_low);
      end
      if (step_q) begin
        model_step;
        #0.1;
        for (s = 0; s < 64; s = s + 1) begin
          checks = checks + 1;
          if (read_metric[s*12 +: 12] !== model_read[s][11:0] && !source_q[0]) begin
            errors = errors + 1;
            if (errors < 10)
              $display("read metric mismatch cycle %0d state %0d", cycle, s);
          end
        end
      end
      // FLAGS FOR THE NEXT STEP
      for (w = 0; w < 8; w = w + 1) begin
        if (park_q)
          flag_parked[w] = flag_active[w];
        if (step_q)
          flag_active[w] = flag_new[w];
      end
      // CONTROLS OF THE NEXT CYCLE
      // The sources go in two cycles ahead of their step, the other controls one.
      step_next = random_below(8) != 0;
      source_next = source_early;
      if (pass == 0)
        source_early = (random_below(30) == 0) ? 4'b0000 : 4'b0001;
      else begin
        a = random_below(10);
        source_early = (a < 5) ? 4'b0010 : (a < 8) ? 4'b0100 : (a < 9) ? 4'b1000 : 4'b0000;
      end
      park_next = (pass != 0) && random_below(3) == 0;
      if (cycle == 399) begin
        step_next = 1'b0;
        park_next = 1'b0;
      end
      for (w = 0; w < 8; w = w + 1)
        flag_step[w] = (source_next[0] | source_next[1]) ? flag_active[w] : source_next[2] ? flag_parked[w] : 1'b0;
      @(posedge clk);
      // EDGE
      if (park_q)
        for (s = 0; s < 64; s = s + 1)
          model_parked[s] = model_active[s];
      if (step_q)
        for (s = 0; s < 64; s = s + 1)
          model_active[s] = model_next[s];
      step_q = step_next;
      park_q = park_next;
      source_q = source_next;
      @(negedge clk);
      if (cycle > 0)
        compare;
    end
  end
  $display("FIGURE acs_checks %0d", checks);
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL %0d mismatches", errors);
  $finish;
end

endmodule
