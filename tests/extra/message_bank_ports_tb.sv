// Message bank checked at its own ports: turbo sideband and check store items through both networks.
module message_bank_ports_tb;

timeunit 1ns;
timeprecision 1ps;

localparam int MODE_TURBO = 2;
localparam int CHECK_NONE = 0;
localparam int CHECK_TURBO = 3;
localparam int WINDOWS_LOG2 = 5;
localparam int ROWS = 12;
localparam int PORT_WAIT = 12;             // bench limit for a command to reach the cluster ports

// PORTS
logic         clk = 1'b0;
logic         rst_n = 1'b0;
logic [5:0]   scan_out;

logic [127:0] c0_post_out;
logic         c0_post_out_valid;
logic         c0_post_out_first;
logic         c0_post_out_last;
logic         c0_post_out_slot;
logic [19:0]  c0_post_out_info;
logic [127:0] c0_msg_out;
logic         c0_msg_out_valid;
logic         c0_msg_out_first;
logic         c0_msg_out_last;
logic [127:0] c1_post_out;
logic         c1_post_out_valid;
logic         c1_post_out_first;
logic         c1_post_out_last;
logic         c1_post_out_slot;
logic [19:0]  c1_post_out_info;
logic [127:0] c1_msg_out;
logic         c1_msg_out_valid;
logic         c1_msg_out_first;
logic         c1_msg_out_last;
logic [127:0] c2_post_out;
logic         c2_post_out_valid;
logic         c2_post_out_first;
logic         c2_post_out_last;
logic         c2_post_out_slot;
logic [19:0]  c2_post_out_info;
logic [127:0] c2_msg_out;
logic         c2_msg_out_valid;
logic         c2_msg_out_first;
logic         c2_msg_out_last;
logic [127:0] c3_post_out;
logic         c3_post_out_valid;
logic         c3_post_out_first;
logic         c3_post_out_last;
logic         c3_post_out_slot;
logic [19:0]  c3_post_out_info;
logic [127:0] c3_msg_out;
logic         c3_msg_out_valid;
logic         c3_msg_out_first;
logic         c3_msg_out_last;

logic [3:0][127:0] msg_in = '0;         // cluster c in msg_in[c]
logic         msg_in_valid = 1'b0;
logic [17:0]  msg_in_info = '0;

logic [1:0]   ctrl_mode = '0;
logic [1:0]   ctrl_post_read = '0;
logic [7:0]   ctrl_post_row_0 = '0;
logic [7:0]   ctrl_post_row_1 = '0;
logic         ctrl_post_first_group = 1'b0;
logic [5:0]   ctrl_post_rotation_0 = '0;
logic [5:0]   ctrl_post_rotation_1 = '0;
logic [1:0]   ctrl_post_target = '0;
logic         ctrl_post_write_back = 1'b0;
logic [11:0]  ctrl_post_side_0 = '0;
logic [11:0]  ctrl_post_side_1 = '0;
logic [19:0]  ctrl_turbo_info = '0;
logic [2:0]   ctrl_check_op = '0;
logic [7:0]   ctrl_check_address = '0;
logic [2:0]   ctrl_check_side = '0;
logic [4:0]   ctrl_perm_square = '0;
logic [2:0]   ctrl_perm_windows = '0;
logic         ctrl_out_valid = 1'b0;
logic         ctrl_out_op = 1'b0;
logic [63:0]  ctrl_out_status = '0;
logic [1:0]   ctrl_out_cluster = '0;
logic [2:0]   ctrl_out_beats = '0;
logic         stat_out_taken;
logic         stat_check_idle;
logic         stat_collision;
logic [3:0]   load_credit;
logic [63:0]  m_bits_tdata;
logic         m_bits_tvalid;
logic         m_bits_tlast;

message_bank dut (
  .clk                   (clk),
  .rst_n                 (rst_n),
  .scan_en               (1'b0),
  .test_mode             (1'b0),
  .scan_in               (6'd0),
  .scan_out              (scan_out),
  .c0_post_out        (c0_post_out),
  .c0_post_out_valid  (c0_post_out_valid),
  .c0_post_out_first  (c0_post_out_first),
  .c0_post_out_last   (c0_post_out_last),
  .c0_post_out_slot   (c0_post_out_slot),
  .c0_post_out_info   (c0_post_out_info),
  .c0_post_in         (128'd0),
  .c0_post_in_valid   (1'b0),
  .c0_post_in_first   (1'b0),
  .c0_post_in_last    (1'b0),
  .c0_post_in_slot    (1'b0),
  .c0_msg_out         (c0_msg_out),
  .c0_msg_out_valid   (c0_msg_out_valid),
  .c0_msg_out_first   (c0_msg_out_first),
  .c0_msg_out_last    (c0_msg_out_last),
  .c0_msg_in          (msg_in[0]),
  .c0_msg_in_valid    (msg_in_valid),
  .c0_msg_in_first    (1'b0),
  .c0_msg_in_last     (1'b0),
  .c0_msg_in_info     (msg_in_info),
  .c1_post_out        (c1_post_out),
  .c1_post_out_valid  (c1_post_out_valid),
  .c1_post_out_first  (c1_post_out_first),
  .c1_post_out_last   (c1_post_out_last),
  .c1_post_out_slot   (c1_post_out_slot),
  .c1_post_out_info   (c1_post_out_info),
  .c1_post_in         (128'd0),
  .c1_post_in_valid   (1'b0),
  .c1_post_in_first   (1'b0),
  .c1_post_in_last    (1'b0),
  .c1_post_in_slot    (1'b0),
  .c1_msg_out         (c1_msg_out),
  .c1_msg_out_valid   (c1_msg_out_valid),
  .c1_msg_out_first   (c1_msg_out_first),
  .c1_msg_out_last    (c1_msg_out_last),
  .c1_msg_in          (msg_in[1]),
  .c1_msg_in_valid    (msg_in_valid),
  .c1_msg_in_first    (1'b0),
  .c1_msg_in_last     (1'b0),
  .c1_msg_in_info     (msg_in_info),
  .c2_post_out        (c2_post_out),
  .c2_post_out_valid  (c2_post_out_valid),
  .c2_post_out_first  (c2_post_out_first),
  .c2_post_out_last   (c2_post_out_last),
  .c2_post_out_slot   (c2_post_out_slot),
  .c2_post_out_info   (c2_post_out_info),
  .c2_post_in         (128'd0),
  .c2_post_in_valid   (1'b0),
  .c2_post_in_first   (1'b0),
  .c2_post_in_last    (1'b0),
  .c2_post_in_slot    (1'b0),
  .c2_msg_out         (c2_msg_out),
  .c2_msg_out_valid   (c2_msg_out_valid),
  .c2_msg_out_first   (c2_msg_out_first),
  .c2_msg_out_last    (c2_msg_out_last),
  .c2_msg_in          (msg_in[2]),
  .c2_msg_in_valid    (msg_in_valid),
  .c2_msg_in_first    (1'b0),
  .c2_msg_in_last     (1'b0),
  .c2_msg_in_info     (msg_in_info),
  .c3_post_out        (c3_post_out),
  .c3_post_out_valid  (c3_post_out_valid),
  .c3_post_out_first  (c3_post_out_first),
  .c3_post_out_last   (c3_post_out_last),
  .c3_post_out_slot   (c3_post_out_slot),
  .c3_post_out_info   (c3_post_out_info),
  .c3_post_in         (128'd0),
  .c3_post_in_valid   (1'b0),
  .c3_post_in_first   (1'b0),
  .c3_post_in_last    (1'b0),
  .c3_post_in_slot    (1'b0),
  .c3_msg_out         (c3_msg_out),
  .c3_msg_out_valid   (c3_msg_out_valid),
  .c3_msg_out_first   (c3_msg_out_first),
  .c3_msg_out_last    (c3_msg_out_last),
  .c3_msg_in          (msg_in[3]),
  .c3_msg_in_valid    (msg_in_valid),
  .c3_msg_in_first    (1'b0),
  .c3_msg_in_last     (1'b0),
  .c3_msg_in_info     (msg_in_info),
  .ctrl_mode             (ctrl_mode),
  .ctrl_post_read        (ctrl_post_read),
  .ctrl_post_row_0       (ctrl_post_row_0),
  .ctrl_post_row_1       (ctrl_post_row_1),
  .ctrl_post_first_group (ctrl_post_first_group),
  .ctrl_post_rotation_0  (ctrl_post_rotation_0),
  .ctrl_post_rotation_1  (ctrl_post_rotation_1),
  .ctrl_post_target      (ctrl_post_target),
  .ctrl_post_write_back  (ctrl_post_write_back),
  .ctrl_post_side_0      (ctrl_post_side_0),
  .ctrl_post_side_1      (ctrl_post_side_1),
  .ctrl_turbo_info       (ctrl_turbo_info),
  .ctrl_check_op         (ctrl_check_op),
  .ctrl_check_address    (ctrl_check_address),
  .ctrl_check_side       (ctrl_check_side),
  .ctrl_perm_square      (ctrl_perm_square),
  .ctrl_perm_windows     (ctrl_perm_windows),
  .ctrl_out_valid        (ctrl_out_valid),
  .ctrl_out_op           (ctrl_out_op),
  .ctrl_out_status       (ctrl_out_status),
  .ctrl_out_cluster      (ctrl_out_cluster),
  .ctrl_out_beats        (ctrl_out_beats),
  .stat_out_taken        (stat_out_taken),
  .stat_check_idle       (stat_check_idle),
  .stat_collision        (stat_collision),
  .load_valid            (1'b0),
  .load_address          (11'd0),
  .load_data             (128'd0),
  .load_credit           (load_credit),
  .m_bits_tdata          (m_bits_tdata),
  .m_bits_tvalid         (m_bits_tvalid),
  .m_bits_tlast          (m_bits_tlast),
  .m_bits_tready         (1'b1)
);

// CLOCK
real clk_period = 0.909;

// Half periods are whole picoseconds, so that the mean period is exact.
initial begin : core_clock
  int period_ps;
  real high_ns;
  real low_ns;
  if (!$value$plusargs("period_ns=%f", clk_period))
    clk_period = 0.909;
  period_ps = $rtoi(clk_period * 1000.0 + 0.5);
  high_ns = (period_ps / 2) / 1000.0;
  low_ns = (period_ps - period_ps / 2) / 1000.0;
  forever begin
    #(low_ns) clk = 1'b1;
    #(high_ns) clk = 1'b0;
  end
end

// Inputs change a quarter period after the edge, as a register's output would, and never at the edge itself.
task automatic next_edge();
  @(posedge clk);
  #(clk_period / 4.0);
endtask

longint edge_count = 0;
always @(posedge clk) edge_count <= edge_count + 1;

// FAILURE
int unsigned seed = 1;
int checked = 0;

task automatic fail(string message);
  $display("BENCH FAIL: %s (edge %0d)", message, edge_count);
  $finish;
endtask

initial begin : watchdog
  #20000;
  fail("watchdog: the run did not finish");
end

always @(posedge clk) begin
  if (rst_n && stat_collision)
    fail("stat_collision raised");
end

// PORT VIEW
function automatic logic [127:0] msg_out_of(int c);
  case (c)
    0: return c0_msg_out;
    1: return c1_msg_out;
    2: return c2_msg_out;
    default: return c3_msg_out;
  endcase
endfunction

function automatic logic [3:0] msg_out_valid_all();
  return {c3_msg_out_valid, c2_msg_out_valid, c1_msg_out_valid, c0_msg_out_valid};
endfunction

function automatic logic [3:0] post_out_valid_all();
  return {c3_post_out_valid, c2_post_out_valid, c1_post_out_valid, c0_post_out_valid};
endfunction

function automatic logic [19:0] post_out_info_of(int c);
  case (c)
    0: return c0_post_out_info;
    1: return c1_post_out_info;
    2: return c2_post_out_info;
    default: return c3_post_out_info;
  endcase
endfunction

// COMMANDS
// A command is held for one cycle from just after an edge, as the sequencer's output register holds it.
task automatic idle_command();
  ctrl_post_read <= '0;
  ctrl_post_side_0 <= '0;
  ctrl_post_side_1 <= '0;
  ctrl_turbo_info <= '0;
  ctrl_check_op <= CHECK_NONE;
  ctrl_check_address <= '0;
  ctrl_check_side <= '0;
endtask

task automatic interleaved_step(logic [7:0] row, logic [4:0] a, logic [4:0] b);
  ctrl_check_op <= CHECK_TURBO;
  ctrl_check_address <= row;
  ctrl_check_side <= '0;
  ctrl_post_read <= '0;
  ctrl_post_side_0 <= {row, 4'b1001};
  ctrl_turbo_info <= {2'b00, b, a, row};
endtask

// The bank's write phase is low in its first cycle out of reset, so a posterior read command is sent at an
// odd edge counted from the release of rst_n, and the macros sample it at a read edge.
localparam int READ_PARITY = 1;
longint release_edge = 0;

task automatic reset_bank();
  rst_n = 1'b0;
  idle_command();
  msg_in_valid <= 1'b0;
  repeat (8) next_edge();
  rst_n = 1'b1;
  release_edge = edge_count;
  repeat (4) next_edge();
endtask

task automatic next_read_edge();
  next_edge();
  if ((edge_count - release_edge) % 2 != READ_PARITY)
    next_edge();
endtask

// TAIL WORD
// The tail word leaves on every cluster's post_out with post_in_info equal to ctrl_turbo_info, every bit of it.
task automatic tail_word(int trials);
  for (int t = 0; t < trials; t++) begin
    logic [19:0] info;
    int c_tail;
    int waited;
    info = {1'b1, 19'($urandom)};
    if (t % 2 == 0)
      info[7] = 1'b1;
    c_tail = int'($urandom_range(3, 0));
    next_read_edge();
    ctrl_check_op <= CHECK_NONE;
    ctrl_post_read <= 2'b01;
    ctrl_post_row_0 <= 8'($urandom);
    ctrl_post_rotation_0 <= 6'((64 - 16 * c_tail) % 64);
    ctrl_post_rotation_1 <= 6'((64 - 16 * c_tail) % 64);
    ctrl_post_target <= 2'd0;
    ctrl_post_side_0 <= {8'd0, 4'b0001 | {t[0], 3'b000}};
    ctrl_turbo_info <= info;
    next_edge();
    idle_command();
    waited = 0;
    while (post_out_valid_all() == 4'b0000) begin
      next_edge();
      waited++;
      if (waited > PORT_WAIT)
        fail($sformatf("tail word %0d never reached post_out", t));
    end
    if (post_out_valid_all() != 4'b1111)
      fail($sformatf("tail word %0d: post_out_valid %b, expected on every cluster", t, post_out_valid_all()));
    for (int c = 0; c < 4; c++) begin
      if (post_out_info_of(c) != info)
        fail($sformatf("tail word %0d: c%0d_post_out_info %h, ctrl_turbo_info was %h", t, c, post_out_info_of(c),
                       info));
      checked++;
    end
    repeat (4) next_edge();
  end
endtask

// CHECK STORE THROUGH SCATTER AND GATHER
// Results of interleaved steps are written through the scatter network into check rows, and interleaved
// steps that read the same rows with the same map must give back every item, both bytes, through the gather
// network. The map sigma(w) = b + a w + e w^2 mod 32 is a permutation for odd a and even e.
logic [127:0] written [ROWS][4];
logic [7:0]   step_row [ROWS];
logic [4:0]   step_a [ROWS];
logic [4:0]   step_b [ROWS];

task automatic collect_items(int step);
  int waited;
  waited = 0;
  while (msg_out_valid_all() == 4'b0000) begin
    next_edge();
    waited++;
    if (waited > PORT_WAIT)
      fail($sformatf("items of interleaved step %0d never reached msg_out", step));
  end
  if (msg_out_valid_all() != 4'b1111)
    fail($sformatf("step %0d: msg_out_valid %b, expected on every cluster", step, msg_out_valid_all()));
endtask

task automatic item_round_trip(int rounds);
  logic [4:0] square;
  for (int round = 0; round < rounds; round++) begin
    square = 5'(2 * $urandom_range(15, 0));
    next_edge();
    ctrl_mode <= 2'(MODE_TURBO);
    ctrl_perm_windows <= 3'(WINDOWS_LOG2);
    ctrl_perm_square <= square;
    for (int s = 0; s < ROWS; s++) begin
      step_row[s] = 8'(16 * round + s);
      step_a[s] = 5'(2 * $urandom_range(15, 0) + 1);
      step_b[s] = 5'($urandom);
      for (int c = 0; c < 4; c++)
        written[s][c] = {$urandom, $urandom, $urandom, $urandom};
    end

    // Write: one interleaved step per row sets the result path to scatter, then every row's results return.
    for (int s = 0; s < ROWS; s++) begin
      next_edge();
      interleaved_step(step_row[s], step_a[s], step_b[s]);
      next_edge();
      idle_command();
    end
    repeat (PORT_WAIT) next_edge();
    for (int s = 0; s < ROWS; s++) begin
      next_edge();
      msg_in_valid <= 1'b1;
      msg_in_info <= {step_b[s], step_a[s], step_row[s]};
      for (int c = 0; c < 4; c++)
        msg_in[c] <= written[s][c];
      next_edge();
      msg_in_valid <= 1'b0;
      repeat (2) next_edge();
    end
    while (!stat_check_idle)
      next_edge();
    repeat (8) next_edge();

    // Read back
    for (int s = 0; s < ROWS; s++) begin
      next_edge();
      interleaved_step(step_row[s], step_a[s], step_b[s]);
      next_edge();
      idle_command();
      collect_items(s);
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 8; k++) begin
          if (msg_out_of(c)[16*k +: 16] != written[s][c][16*k +: 16])
            fail($sformatf("row %0d (a %0d, b %0d, e %0d): interleaved window %0d reads item %h, its result was %h",
                           step_row[s], step_a[s], step_b[s], square, 8 * c + k, msg_out_of(c)[16*k +: 16],
                           written[s][c][16*k +: 16]));
          checked++;
        end
      end
      repeat (2) next_edge();
    end
  end
endtask

// MAIN
initial begin : main
  string test_name;
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  void'($urandom(seed));
  if (!$value$plusargs("test=%s", test_name))
    test_name = "";
  reset_bank();
  next_edge();
  ctrl_mode <= 2'(MODE_TURBO);
  ctrl_perm_windows <= 3'(WINDOWS_LOG2);
  repeat (2) next_edge();
  case (test_name)
    "tail_word":
      tail_word(16);
    "items":
      item_round_trip(3);
    default:
      fail({"unknown or missing +test= plusarg: '", test_name, "'"});
  endcase
  repeat (8) next_edge();
  $display("run %s: %0d port values checked", test_name, checked);
  $display("BENCH PASS");
  $finish;
end

endmodule
