// Port-level testbench of the cluster's turbo path against half-iterations of the reference model.
`timescale 1ns/1ps
module turbo_tb;

reg          clk = 1'b0;
reg          rst_n = 1'b0;
reg  [127:0] post_in = 0;
reg          post_in_valid = 0;
reg          post_in_first = 0;
reg          post_in_last = 0;
reg          post_in_slot = 0;
reg  [19:0]  post_in_info = 0;
reg  [127:0] msg_in = 0;
reg          msg_in_valid = 0;
reg  [1:0]   ctrl_mode = 0;
reg          ctrl_param_valid = 0;
reg  [3:0]   ctrl_param_select = 0;
reg  [31:0]  ctrl_param_data = 0;
wire [5:0]   scan_out;
wire [127:0] post_out;
wire         post_out_valid;
wire         post_out_first;
wire         post_out_last;
wire         post_out_slot;
wire [127:0] msg_out;
wire         msg_out_valid;
wire         msg_out_first;
wire         msg_out_last;
wire [17:0]  msg_out_info;
wire         stat_row_valid;
wire         stat_row_pass;
wire         stat_trellis_idle;
wire         stat_decisions;

lane_cluster dut (
  .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0), .scan_in (6'd0), .scan_out (scan_out),
  .post_in (post_in), .post_in_valid (post_in_valid), .post_in_first (post_in_first), .post_in_last (post_in_last),
  .post_in_slot (post_in_slot), .post_in_info (post_in_info), .msg_in (msg_in), .msg_in_valid (msg_in_valid),
  .msg_in_first (1'b0), .msg_in_last (1'b0), .post_out (post_out), .post_out_valid (post_out_valid),
  .post_out_first (post_out_first), .post_out_last (post_out_last), .post_out_slot (post_out_slot),
  .msg_out (msg_out), .msg_out_valid (msg_out_valid), .msg_out_first (msg_out_first), .msg_out_last (msg_out_last),
  .msg_out_info (msg_out_info), .ctrl_mode (ctrl_mode), .ctrl_param_valid (ctrl_param_valid),
  .ctrl_param_select (ctrl_param_select), .ctrl_param_data (ctrl_param_data), .ctrl_send (1'b0),
  .stat_row_valid (stat_row_valid), .stat_row_pass (stat_row_pass), .stat_trellis_idle (stat_trellis_idle),
  .stat_decisions (stat_decisions)
);

always #0.4545 clk = ~clk;

integer file;
reg [8*256-1:0] path;
integer code;
reg [7:0] kind;
integer length;
integer halves;
integer gaps;
integer half;
integer decoder;
integer first;
integer last;
reg [127:0] tail;
integer t;
integer errors = 0;
integer results = 0;
integer received;
integer timeout;
integer seed = 3;
reg [127:0] step_post [0:191];
reg [127:0] step_items [0:191];
reg [19:0]  step_info [0:191];
reg [127:0] expected [0:191];
reg         seen [0:191];

// RESULT MONITOR
always @(posedge clk) begin
  #0.1;
  if (rst_n && msg_out_valid) begin
    results = results + 1;
    received = received + 1;
    if (msg_out_info[7:0] >= length || seen[msg_out_info[7:0]]) begin
      errors = errors + 1;
      $display("half %0d: unexpected result for row %0d", half, msg_out_info[7:0]);
    end else begin
      seen[msg_out_info[7:0]] = 1'b1;
      if (msg_out !== expected[msg_out_info[7:0]] || msg_out_info !== step_info[msg_out_info[7:0]][17:0]) begin
        errors = errors + 1;
        if (errors < 10)
          $display("L %0d half %0d row %0d: %h info %h, expected %h info %h", length, half, msg_out_info[7:0],
                   msg_out, msg_out_info, expected[msg_out_info[7:0]], step_info[msg_out_info[7:0]][17:0]);
      end
    end
  end
  if (rst_n && (msg_out_first || msg_out_last || post_out_valid)) begin
    errors = errors + 1;
    $display("unexpected LDPC or Viterbi output in turbo mode");
  end
end

task write_param;
  input [3:0]  select;
  input [31:0] data;
  begin
    ctrl_param_valid = 1'b1;
    ctrl_param_select = select;
    ctrl_param_data = data;
    @(negedge clk);
    ctrl_param_valid = 1'b0;
  end
endtask

task idle_cycle;
  begin
    post_in_valid = 1'b0;
    msg_in_valid = 1'b0;
    post_in = {128{1'bx}};
    msg_in = {128{1'bx}};
    @(negedge clk);
  end
endtask

initial begin
  if (!$value$plusargs("turbo=%s", path))
    path = "turbo_vectors.txt";
  file = $fopen(path, "r");
  if (file == 0) begin
    $display("BENCH FAIL no vectors");
    $finish;
  end
  ctrl_mode = 2'd2;
  repeat (4) @(posedge clk);
  rst_n <= 1'b1;
  repeat (4) @(negedge clk);
  code = $fscanf(file, " %c", kind);
  while (kind == "B") begin
    code = $fscanf(file, " %h %h %h", length, halves, gaps);
    // Set 1, register 2: L. Register 3: the cluster holds window 0 and window W - 1.
    write_param(4'b1010, length);
    write_param(4'b1011, 32'd3);
    for (half = 0; half < halves; half = half + 1) begin
      code = $fscanf(file, " %c %h %h %h %h", kind, decoder, first, last, tail);
      for (t = 0; t < length; t = t + 1) begin
        code = $fscanf(file, " %c %h %h %h %h", kind, step_post[t], step_items[t], step_info[t], expected[t]);
        seen[t] = 1'b0;
      end
      received = 0;
      // TAIL WORD
      post_in_valid = 1'b1;
      post_in_first = 1'b0;
      post_in_last = 1'b0;
      post_in_slot = decoder;
      post_in_info = {1'b1, last[0], 16'd0, 1'b1, first[0]};
      post_in = tail;
      msg_in_valid = 1'b0;
      @(negedge clk);
      // FORWARD STEPS
      // Sub-block 0 one step a cycle, later sub-blocks on every other cycle after one empty cycle.
      for (t = 0; t < length; t = t + 1) begin
        if (t >= 64)
          idle_cycle;
        if (gaps != 0 && ($random(seed) & 32'h7fffffff) % gaps == 0)
          idle_cycle;
        post_in_valid = 1'b1;
        post_in_first = (t % 64 == 0);
        post_in_last = (t % 64 == 63) || (t == length - 1);
        post_in_slot = decoder;
        post_in_info = step_info[t];
        post_in = step_post[t];
        msg_in_valid = 1'b1;
        msg_in = step_items[t];
        @(negedge clk);
      end
      idle_cycle;
      timeout = 0;
      while ((received < length || !stat_trellis_idle) && timeout < 3000) begin
        @(negedge clk);
        timeout = timeout + 1;
      end
      if (received != length) begin
        errors = errors + 1;
        $display("L %0d half %0d: %0d results of %0d", length, half, received, length);
      end
      if (timeout >= 3000) begin
        errors = errors + 1;
        $display("L %0d half %0d: cluster not idle", length, half);
      end
      repeat (3) @(negedge clk);
    end
    code = $fscanf(file, " %c", kind);
  end
  $display("FIGURE turbo_results %0d", results);
  if (errors == 0 && results > 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL %0d errors", errors);
  $finish;
end

endmodule
