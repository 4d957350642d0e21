// Cycle-exact testbench of the LDPC lanes against vectors written by ldpc_reference.py.
`timescale 1ns/1ps
module ldpc_lanes_tb;

reg          clk = 1'b0;
reg          rst_n = 1'b0;
reg          in_valid = 0;
reg          in_first = 0;
reg          in_last = 0;
reg  [3:0]   in_info = 0;
reg  [127:0] in_llr = 0;
reg          record_valid = 0;
reg          record_first = 0;
reg          record_last = 0;
reg  [127:0] record_data = 0;
wire         out_valid;
wire         out_first;
wire         out_last;
wire         out_slot;
wire [127:0] out_llr;
wire         out_record_valid;
wire         out_record_first;
wire         out_record_last;
wire [127:0] out_record;
wire         row_valid;
wire         row_pass;
reg          port_valid;
reg          port_first;
reg          port_last;
reg  [127:0] port_llr;
reg          port_record_valid;
reg          port_record_first;
reg          port_record_last;
reg  [127:0] port_record;
reg          port_row_valid;
reg          port_row_pass;

ldpc_lanes u_dut (
  .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0), .enable (1'b1),
  .in_valid (in_valid), .in_first (in_first), .in_last (in_last), .in_slot (1'b0), .in_info (in_info),
  .in_llr (in_llr), .record_valid (record_valid), .record_first (record_first), .record_last (record_last),
  .record_data (record_data), .out_valid (out_valid), .out_first (out_first), .out_last (out_last),
  .out_slot (out_slot), .out_llr (out_llr), .out_record_valid (out_record_valid),
  .out_record_first (out_record_first), .out_record_last (out_record_last), .out_record (out_record),
  .row_valid (row_valid), .row_pass (row_pass)
);

always #0.4545 clk = ~clk;

// PORT REGISTERS
always @(posedge clk) begin
  port_valid <= out_valid;
  port_first <= out_first;
  port_last <= out_last;
  port_llr <= out_llr;
  port_record_valid <= out_record_valid;
  port_record_first <= out_record_first;
  port_record_last <= out_record_last;
  port_record <= out_record;
  port_row_valid <= row_valid;
  port_row_pass <= row_pass;
end

integer file;
reg [8*256-1:0] path;
integer code;
integer horizon;
integer n;
integer errors = 0;
integer rows = 0;
integer passes = 0;
reg [3:0] a0, a1, a2, a3, b0, b1, b2, c0, c1, c2, e0, e1, e2, f0, f1;
reg [127:0] a_llr, b_data, c_llr, e_data;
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
reg [3:0] s_valid [0:2047];
reg [3:0] s_first [0:2047];
reg [3:0] s_last [0:2047];
reg [3:0] s_info [0:2047];
reg [127:0] s_llr [0:2047];
reg [3:0] s_rvalid [0:2047];
reg [3:0] s_rfirst [0:2047];
reg [3:0] s_rlast [0:2047];
reg [127:0] s_rdata [0:2047];

initial begin
  if (!$value$plusargs("ldpc=%s", path))
    path = "ldpc_vectors.txt";
  file = $fopen(path, "r");
  if (file == 0) begin
    $display("BENCH FAIL no vectors");
    $finish;
  end
  code = $fscanf(file, "%d", horizon);
  for (n = 0; n < horizon; n = n + 1) begin
    code = $fscanf(file, " %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                   s_valid[n], s_first[n], s_last[n], s_info[n], s_llr[n], s_rvalid[n], s_rfirst[n], s_rlast[n],
                   s_rdata[n], x_valid[n], x_first[n], x_last[n], x_llr[n], x_rvalid[n], x_rfirst[n], x_rlast[n],
                   x_rdata[n], x_row_valid[n], x_row_pass[n]);
  end
  repeat (3) @(posedge clk);
  rst_n <= 1'b1;
  for (n = 0; n < horizon; n = n + 1) begin
    @(posedge clk);
    #0.1;
    // inputs of the cycle that follows edge n
    in_valid = s_valid[n][0];
    in_first = s_first[n][0];
    in_last = s_last[n][0];
    in_info = s_info[n];
    in_llr = s_llr[n];
    record_valid = s_rvalid[n][0];
    record_first = s_rfirst[n][0];
    record_last = s_rlast[n][0];
    record_data = s_rdata[n];
    // port registers at edge n
    if (n > 0) begin
      if (port_valid !== x_valid[n][0] || port_first !== x_first[n][0] || port_last !== x_last[n][0] ||
          (x_valid[n][0] && port_llr !== x_llr[n])) begin
        errors = errors + 1;
        if (errors < 8)
          $display("edge %0d post_out %b%b%b %h expected %b%b%b %h", n, port_valid, port_first, port_last, port_llr,
                   x_valid[n][0], x_first[n][0], x_last[n][0], x_llr[n]);
      end
      if (port_record_valid !== x_rvalid[n][0] || port_record_first !== x_rfirst[n][0] ||
          port_record_last !== x_rlast[n][0] || (x_rvalid[n][0] && port_record !== x_rdata[n])) begin
        errors = errors + 1;
        if (errors < 8)
          $display("edge %0d msg_out %b%b%b %h expected %b%b%b %h", n, port_record_valid, port_record_first,
                   port_record_last, port_record, x_rvalid[n][0], x_rfirst[n][0], x_rlast[n][0], x_rdata[n]);
      end
      if (port_row_valid !== x_row_valid[n][0] || (x_row_valid[n][0] && port_row_pass !== x_row_pass[n][0])) begin
        errors = errors + 1;
        if (errors < 8)
          $display("edge %0d row %b %b expected %b %b", n, port_row_valid, port_row_pass, x_row_valid[n][0],
                   x_row_pass[n][0]);
      end
      if (port_row_valid) begin
        rows = rows + 1;
        passes = passes + port_row_pass;
      end
    end
  end
  $display("FIGURE ldpc_rows %0d passing %0d", rows, passes);
  if (errors == 0 && rows > 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL %0d errors", errors);
  $finish;
end

endmodule
