// Fails the run when a control signal of the tile is unknown at a clock edge after the core reset.
module fourstate_monitor;

timeunit 1ns;
timeprecision 1ps;

int edges = 0;
int unknowns = 0;
int by_signal [string];
bit armed = 1'b0;

task automatic check(input string name, input logic [63:0] value);
  if ($isunknown(value)) begin
    unknowns++;
    by_signal[name] = by_signal.exists(name) ? by_signal[name] + 1 : 1;
    if (unknowns <= 40)
      $error("FOURSTATE: %s is %b at %0.3f ns, clk edge %0d after the core reset", name, value, $realtime, edges);
  end
endtask

// CHECKED SIGNALS
`define TOP(name) check(`"name`", hasp_fec_tb.dut.name);
`define PORT(instance, name) check(`"instance.name`", hasp_fec_tb.dut.instance.name);

// A data word that travels with its own valid is checked only while that valid is high.
`define QUALIFIED(instance, name, valid) \
  if (hasp_fec_tb.dut.instance.valid === 1'b1) `PORT(instance, name)

`define CLUSTER(instance) \
  `PORT(instance, post_in_valid) \
  `PORT(instance, post_in_first) \
  `PORT(instance, post_in_last) \
  `PORT(instance, msg_in_valid) \
  `PORT(instance, msg_in_first) \
  `PORT(instance, msg_in_last) \
  `PORT(instance, post_out_valid) \
  `PORT(instance, post_out_first) \
  `PORT(instance, post_out_last) \
  `PORT(instance, msg_out_valid) \
  `PORT(instance, msg_out_first) \
  `PORT(instance, msg_out_last) \
  `PORT(instance, ctrl_mode) \
  `PORT(instance, ctrl_param_valid) \
  `PORT(instance, ctrl_param_select) \
  `QUALIFIED(instance, ctrl_param_data, ctrl_param_valid) \
  `PORT(instance, ctrl_send) \
  `PORT(instance, stat_row_valid) \
  `PORT(instance, stat_row_pass) \
  `PORT(instance, stat_trellis_idle) \
  `PORT(instance, stat_decisions)

`define BANK_SIDE(side) \
  `PORT(u_bank, side``_post_out_valid) \
  `PORT(u_bank, side``_post_out_first) \
  `PORT(u_bank, side``_post_out_last) \
  `PORT(u_bank, side``_post_in_valid) \
  `PORT(u_bank, side``_post_in_first) \
  `PORT(u_bank, side``_post_in_last) \
  `PORT(u_bank, side``_msg_out_valid) \
  `PORT(u_bank, side``_msg_out_first) \
  `PORT(u_bank, side``_msg_out_last) \
  `PORT(u_bank, side``_msg_in_valid) \
  `PORT(u_bank, side``_msg_in_first) \
  `PORT(u_bank, side``_msg_in_last)

task automatic check_all();
  `TOP(s_llr_tready)
  `TOP(m_bits_tvalid)
  `TOP(m_bits_tlast)

  `CLUSTER(u_cluster_0)
  `CLUSTER(u_cluster_1)
  `CLUSTER(u_cluster_2)
  `CLUSTER(u_cluster_3)

  `BANK_SIDE(c0)
  `BANK_SIDE(c1)
  `BANK_SIDE(c2)
  `BANK_SIDE(c3)
  `PORT(u_bank, ctrl_mode)
  `PORT(u_bank, ctrl_post_read)
  `PORT(u_bank, ctrl_post_row_0)
  `PORT(u_bank, ctrl_post_row_1)
  `PORT(u_bank, ctrl_post_first_group)
  `PORT(u_bank, ctrl_post_rotation_0)
  `PORT(u_bank, ctrl_post_rotation_1)
  `PORT(u_bank, ctrl_post_target)
  `PORT(u_bank, ctrl_post_write_back)
  `PORT(u_bank, ctrl_post_side_0)
  `PORT(u_bank, ctrl_post_side_1)
  `PORT(u_bank, ctrl_turbo_info)
  `PORT(u_bank, ctrl_check_op)
  `PORT(u_bank, ctrl_check_address)
  `PORT(u_bank, ctrl_check_side)
  `PORT(u_bank, ctrl_perm_square)
  `PORT(u_bank, ctrl_perm_windows)
  `PORT(u_bank, ctrl_out_valid)
  `PORT(u_bank, ctrl_out_op)
  `PORT(u_bank, ctrl_out_status)
  `PORT(u_bank, ctrl_out_cluster)
  `PORT(u_bank, ctrl_out_beats)
  `PORT(u_bank, stat_out_taken)
  `PORT(u_bank, stat_check_idle)
  `PORT(u_bank, stat_collision)
  `PORT(u_bank, load_valid)
  `PORT(u_bank, load_credit)
  `PORT(u_bank, m_bits_tvalid)
  `PORT(u_bank, m_bits_tlast)
endtask

// TEST MODE
// With test_mode high each synchronized reset follows its pin: the partitions' reset ports carry rst_n, the
// core reset has ended by the time test_mode falls, and s_llr_tready is low from the first link edge that
// takes link_rst_n low.
int  test_edges = 0;
int  test_errors = 0;
bit  test_seen = 1'b0;
bit  link_low_before = 1'b0;

task automatic test_report(string message);
  test_errors++;
  unknowns++;
  if (test_errors <= 20)
    $error("FOURSTATE: test mode: %s at %0.3f ns", message, $realtime);
endtask

`define FOLLOWS(instance) \
  if (hasp_fec_tb.dut.instance.rst_n !== hasp_fec_tb.rst_n) \
    test_report($sformatf("%s.rst_n is %b with the rst_n pin %b", `"instance`", hasp_fec_tb.dut.instance.rst_n, \
                          hasp_fec_tb.rst_n));

always @(posedge hasp_fec_tb.clk) begin
  if (hasp_fec_tb.test_mode === 1'b1 && hasp_fec_tb.scan_en === 1'b0) begin
    test_seen = 1'b1;
    test_edges++;
    `FOLLOWS(u_cluster_0)
    `FOLLOWS(u_cluster_1)
    `FOLLOWS(u_cluster_2)
    `FOLLOWS(u_cluster_3)
    `FOLLOWS(u_bank)
  end
end

always @(negedge hasp_fec_tb.test_mode)
  if (!armed)
    test_report("the core reset had not ended when test_mode fell");

always @(posedge hasp_fec_tb.link_clk) begin
  if (hasp_fec_tb.test_mode === 1'b1 && link_low_before && hasp_fec_tb.s_llr_tready !== 1'b0)
    test_report($sformatf("s_llr_tready is %b with link_rst_n low since the last link edge", hasp_fec_tb.s_llr_tready));
  link_low_before = hasp_fec_tb.link_rst_n === 1'b0;
end

// EDGES AFTER RESET
// The core logic leaves reset when the top's delayed copy of the core reset rises, at the same
// edge as the partitions' port registers; from then on every listed signal must be known.
always @(posedge hasp_fec_tb.clk) begin
  if (!armed && hasp_fec_tb.dut.top_rst_n === 1'b1)
    armed = 1'b1;
  if (armed) begin
    edges++;
    check_all();
  end
end

final begin
  if (!armed)
    $error("FOURSTATE: the core reset never ended");
  foreach (by_signal[name])
    $display("FOURSTATE: %s unknown at %0d edges", name, by_signal[name]);
  if (test_seen)
    $display("FOURSTATE: test mode: %0d clk edges with the partitions' reset ports checked, %0d errors", test_edges,
             test_errors);
  $display("FOURSTATE: %0d clk edges checked after the core reset, %0d unknown values", edges, unknowns);
  if (armed && unknowns == 0)
    $display("FOURSTATE PASS");
  else
    $display("FOURSTATE FAIL");
end

endmodule
