// Port-level testbench of the lane cluster: LDPC rows and Viterbi runs from the unit vector files.
`timescale 1ns/1ps
module lane_cluster_tb;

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
reg          msg_in_first = 0;
reg          msg_in_last = 0;
reg  [1:0]   ctrl_mode = 0;
reg          ctrl_param_valid = 0;
reg  [3:0]   ctrl_param_select = 0;
reg  [31:0]  ctrl_param_data = 0;
reg          ctrl_send = 0;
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
  .msg_in_first (msg_in_first), .msg_in_last (msg_in_last), .post_out (post_out), .post_out_valid (post_out_valid),
  .post_out_first (post_out_first), .post_out_last (post_out_last), .post_out_slot (post_out_slot),
  .msg_out (msg_out), .msg_out_valid (msg_out_valid), .msg_out_first (msg_out_first), .msg_out_last (msg_out_last),
  .msg_out_info (msg_out_info), .ctrl_mode (ctrl_mode), .ctrl_param_valid (ctrl_param_valid),
  .ctrl_param_select (ctrl_param_select), .ctrl_param_data (ctrl_param_data), .ctrl_send (ctrl_send),
  .stat_row_valid (stat_row_valid), .stat_row_pass (stat_row_pass), .stat_trellis_idle (stat_trellis_idle),
  .stat_decisions (stat_decisions)
);

always #0.4545 clk = ~clk;

integer file;
reg [8*256-1:0] path;
integer code;
integer horizon;
integer n;
integer errors = 0;
integer rows = 0;
integer beats_checked = 0;
reg [3:0] s_valid [0:2047];
reg [3:0] s_first [0:2047];
reg [3:0] s_last [0:2047];
reg [3:0] s_info [0:2047];
reg [127:0] s_llr [0:2047];
reg [3:0] s_rvalid [0:2047];
reg [3:0] s_rfirst [0:2047];
reg [3:0] s_rlast [0:2047];
reg [127:0] s_rdata [0:2047];
reg [3:0] x_valid [0:2047];
reg [3:0] x_first [0:2047];
reg [3:0] x_last [0:2047];
reg [127:0] x_llr [0:2047];
reg [3:0] x_rvalid [0:2047];
reg [3:0] x_rfirst [0:2047];
reg [3:0] x_rlast [0:2047];
reg [127:0] x_rdata [0:2047];
reg [3:0] x_row_valid [0:2047];
reg [3:0] x_row_pass [0:2047];
integer run;
integer words;
integer index;
integer timeout;
integer got;
integer expected_beats;
integer a;
integer b;
integer c;
integer d;
reg [7:0] kind;
reg [127:0] value;
reg [63:0] expected [0:3];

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

initial begin
  // LDPC
  if (!$value$plusargs("ldpc=%s", path))
    path = "ldpc_vectors.txt";
  file = $fopen(path, "r");
  if (file == 0) begin
    $display("BENCH FAIL no vectors");
    $finish;
  end
  code = $fscanf(file, "%d", horizon);
  for (n = 0; n < horizon; n = n + 1)
    code = $fscanf(file, " %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                   s_valid[n], s_first[n], s_last[n], s_info[n], s_llr[n], s_rvalid[n], s_rfirst[n], s_rlast[n],
                   s_rdata[n], x_valid[n], x_first[n], x_last[n], x_llr[n], x_rvalid[n], x_rfirst[n], x_rlast[n],
                   x_rdata[n], x_row_valid[n], x_row_pass[n]);
  $fclose(file);
  ctrl_mode = 2'd1;
  repeat (4) @(posedge clk);
  rst_n <= 1'b1;
  repeat (3) @(posedge clk);
  // The input register takes the ports at the edge after they are driven, so line n is driven after edge n - 1,
  // and the output registers of line n are read after edge n.
  for (n = 0; n <= horizon; n = n + 1) begin
    #0.1;
    if (n < horizon - 1) begin
      post_in_valid = s_valid[n + 1][0];
      post_in_first = s_first[n + 1][0];
      post_in_last = s_last[n + 1][0];
      post_in_info = {16'd0, s_info[n + 1]};
      post_in = s_llr[n + 1];
      msg_in_valid = s_rvalid[n + 1][0];
      msg_in_first = s_rfirst[n + 1][0];
      msg_in_last = s_rlast[n + 1][0];
      msg_in = s_rdata[n + 1];
    end
    if (n > 0 && n < horizon) begin
      if (post_out_valid !== x_valid[n][0] || post_out_first !== x_first[n][0] || post_out_last !== x_last[n][0] ||
          (x_valid[n][0] && post_out !== x_llr[n]) || msg_out_valid !== x_rvalid[n][0] ||
          (x_rvalid[n][0] && (msg_out !== x_rdata[n] || msg_out_first !== x_rfirst[n][0] ||
                              msg_out_last !== x_rlast[n][0])) ||
          stat_row_valid !== x_row_valid[n][0] || (x_row_valid[n][0] && stat_row_pass !== x_row_pass[n][0])) begin
        errors = errors + 1;
        if (errors < 6)
          $display("LDPC edge %0d differs: post_out %b %h expected %b %h", n, post_out_valid, post_out, x_valid[n][0],
                   x_llr[n]);
      end
      if (stat_row_valid)
        rows = rows + 1;
    end
    @(posedge clk);
  end
  post_in_valid = 1'b0;
  msg_in_valid = 1'b0;

  // VITERBI
  @(negedge clk);
  ctrl_mode = 2'd3;
  if (!$value$plusargs("viterbi=%s", path))
    path = "viterbi_vectors.txt";
  file = $fopen(path, "r");
  if (file == 0) begin
    $display("BENCH FAIL no vectors");
    $finish;
  end
  repeat (3) @(negedge clk);
  for (run = 0; run < 4; run = run + 1) begin
    code = $fscanf(file, " %c %h %h %h %h %h", kind, a, b, c, d, words);
    write_param({run[0], 3'd0}, {7'd0, 1'b1, b[7:0], 7'd0, a[8:0]});
    write_param({run[0], 3'd1}, {1'b0, d[20:14], 1'b0, d[13:7], 1'b0, d[6:0], 7'd0, c[0]});
    for (index = 0; index < words; index = index + 1) begin
      code = $fscanf(file, " %c %h %h %h %h %h", kind, value, a, b, c, d);
      post_in_valid = 1'b1;
      post_in = value;
      post_in_info = {13'd0, b[3:0], a[2:0]};
      post_in_first = c;
      post_in_last = d;
      post_in_slot = run[0];
      @(negedge clk);
      post_in_valid = 1'b0;
      repeat (b - 1) @(negedge clk);
    end
    expected_beats = (dut.length_q[run[0]] + 63) / 64;
    for (index = 0; index < expected_beats; index = index + 1)
      code = $fscanf(file, " %c %h", kind, expected[index]);
    timeout = 0;
    while (!stat_decisions && timeout < 2000) begin
      @(negedge clk);
      timeout = timeout + 1;
    end
    ctrl_send = 1'b1;
    @(negedge clk);
    ctrl_send = 1'b0;
    got = 0;
    timeout = 0;
    while (got < expected_beats && timeout < 50) begin
      @(posedge clk);
      #0.1;
      if (post_out_valid) begin
        beats_checked = beats_checked + 1;
        if (post_out[63:0] !== expected[got] || post_out_first !== (got == 0) ||
            post_out_last !== (got == expected_beats - 1)) begin
          errors = errors + 1;
          $display("Viterbi run %0d beat %0d: %h expected %h", run, got, post_out[63:0], expected[got]);
        end
        got = got + 1;
      end
      timeout = timeout + 1;
    end
    if (got != expected_beats) begin
      errors = errors + 1;
      $display("Viterbi run %0d: %0d beats of %0d", run, got, expected_beats);
    end
    @(negedge clk);
  end
  repeat (4) @(negedge clk);
  if (!stat_trellis_idle || stat_decisions || scan_out !== 6'd0) begin
    errors = errors + 1;
    $display("status after the runs: idle %b decisions %b", stat_trellis_idle, stat_decisions);
  end
  $display("FIGURE cluster_rows %0d viterbi_beats %0d", rows, beats_checked);
  if (errors == 0 && rows == 40)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL %0d errors", errors);
  $finish;
end

endmodule
