// Kernel sequencer with timing models of the bank and clusters: packet order, status beats, unloads and credits.
module kernel_sequencer_tb;

logic clk = 0;
logic rst_n = 0;
always #5 clk = ~clk;

logic         parse_valid = 0;
logic         parse_ready;
logic [127:0] parse_data = 0;
logic         parse_header = 0;
logic         parse_end = 0;
logic [1:0]   parse_status = 0;
logic         load_valid;
logic [10:0]  load_address;
logic [127:0] load_data;
logic         load_credit = 0;
logic [1:0]   ctrl_mode;
logic [1:0]   ctrl_post_read;
logic [7:0]   ctrl_post_row_0, ctrl_post_row_1;
logic         ctrl_post_first_group;
logic [5:0]   ctrl_post_rotation_0, ctrl_post_rotation_1;
logic [1:0]   ctrl_post_target;
logic         ctrl_post_write_back;
logic [11:0]  ctrl_post_side_0, ctrl_post_side_1;
logic [19:0]  ctrl_turbo_info;
logic [2:0]   ctrl_check_op;
logic [7:0]   ctrl_check_address;
logic [2:0]   ctrl_check_side;
logic [4:0]   ctrl_perm_square;
logic [2:0]   ctrl_perm_windows;
logic         ctrl_out_valid;
logic         ctrl_out_op;
logic [63:0]  ctrl_out_status;
logic [1:0]   ctrl_out_cluster;
logic [2:0]   ctrl_out_beats;
logic         stat_out_taken = 0;
logic         stat_check_idle = 1;
logic         ctrl_param_valid;
logic [3:0]   ctrl_param_select;
logic [127:0] ctrl_param_data;
logic [3:0]   ctrl_send;
logic [3:0]   stat_row_valid = 0;
logic [3:0]   stat_row_pass = 0;
logic [3:0]   stat_trellis_idle = 4'hf;
logic [3:0]   stat_decisions = 0;

kernel_sequencer u_dut (.*);

int cycle = 0;
int errors = 0;
always @(posedge clk) cycle <= cycle + 1;

task automatic fail(input string text);
  $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  errors++;
endtask

// REGISTER COPIES
// Each queue and the output order keep their head entry in a register of its own, the output order also its
// flags and credit count, and the row preparation clears a slot's column table a cycle after the slot's
// codeword starts. All are checked wherever they are read.
int copy_checks = 0;

always @(posedge clk) begin
  if (rst_n) begin
    if (u_dut.u_blocks.valid && u_dut.u_blocks.head !== u_dut.u_blocks.entry[u_dut.u_blocks.read_pointer])
      fail("block queue head register differs from its entry");
    if (u_dut.u_retire.valid && u_dut.u_retire.head !== u_dut.u_retire.entry[u_dut.u_retire.read_pointer])
      fail("retire queue head register differs from its entry");
    if (u_dut.u_blocks.valid !== (u_dut.u_blocks.count != 0) || u_dut.u_retire.valid !== (u_dut.u_retire.count != 0))
      fail("queue valid register differs from its count");
    for (int t = 0; t < 2; t++)
      if (u_dut.u_ldpc.u_prepare.clear[t]) begin
        if (u_dut.u_ldpc.u_prepare.table_write[t] != 2'b00 ||
            (u_dut.u_ldpc.u_prepare.take_0 && u_dut.u_ldpc.u_prepare.slot == t))
          fail($sformatf("column table %0d used in the cycle of its clear", t));
        copy_checks++;
      end
    if (u_dut.u_blocks.valid || u_dut.u_retire.valid)
      copy_checks++;
    // the output order's registered head entry, flags and credit count
    if (!u_dut.u_output.flight_empty && u_dut.u_output.current !== u_dut.u_output.flight[u_dut.u_output.head])
      fail("flight list head register differs from its entry");
    if (u_dut.u_output.flight_space !== (u_dut.u_output.live < 15) || u_dut.u_output.flight_empty !== (u_dut.u_output.live == 0))
      fail("flight list flags differ from its count");
    if (u_dut.u_output.head_freed !== (u_dut.u_output.free_pointer != u_dut.u_output.head))
      fail("registered head-freed flag differs");
    if (u_dut.u_output.credits_now !== 4'(u_dut.u_output.credits -
        (u_dut.u_output.out_valid ? (u_dut.u_output.out_op ? {1'b0, u_dut.u_output.out_beats} : 4'd1) : 4'd0)))
      fail("registered packer credit count differs");
    if (!u_dut.u_output.flight_empty)
      copy_checks++;
  end
end

// LOAD CREDITS
int credit_due [$];
always @(posedge clk) begin
  load_credit <= 0;
  if (load_valid)
    credit_due.push_back(cycle + 3);
  if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
    void'(credit_due.pop_front());
    load_credit <= 1;
  end
end

// LDPC ROW RESULTS
// A command seen at edge P reaches the macros at P + 1; a row's results reach the sequencer's input register
// at R + 2D + 5, so the cluster drives them in the cycle before.
int row_start;
int row_reads;
int row_slot;
int row_last;
int stat_due [$];
int stat_slot [$];
int stat_last [$];
int iteration [2] = '{1, 1};
int pass_from = 2;

always @(posedge clk) begin
  stat_row_valid <= 0;
  if (ctrl_post_read != 0 && ctrl_post_target == 0 && ctrl_mode == 1) begin
    if (ctrl_post_side_0[1]) begin
      row_start = cycle + 1;
      row_reads = 0;
      row_slot = ctrl_post_side_0[3];
      row_last = ctrl_post_side_0[7];
    end
    row_reads++;
    if (ctrl_post_side_1[2]) begin
      stat_due.push_back(row_start + 4 * row_reads + 3);
      stat_slot.push_back(row_slot);
      stat_last.push_back(row_last);
    end
  end
  if (stat_due.size() > 0 && stat_due[0] == cycle) begin
    int s;
    int last;
    logic pass;
    s = stat_slot[0];
    last = stat_last[0];
    void'(stat_due.pop_front());
    void'(stat_slot.pop_front());
    void'(stat_last.pop_front());
    pass = iteration[s] >= pass_from;
    stat_row_valid <= 4'hf;
    stat_row_pass <= pass ? 4'hf : 4'h7;
    if (last)
      iteration[s] = pass ? 1 : iteration[s] + 1;
  end
end

// VITERBI CLUSTERS
int vit_takes_part [4];
int vit_ready_at [4][$];
int vit_drop_at [4];
int vit_length;
int vit_wrap;

always @(posedge clk) begin
  if (ctrl_param_valid && ctrl_param_select[2:0] == 0)
    for (int c = 0; c < 4; c++) begin
      vit_takes_part[c] = ctrl_param_data[32 * c + 24];
      vit_length = ctrl_param_data[8:0];
      vit_wrap = ctrl_param_data[23:16];
    end
  if (ctrl_post_read != 0 && ctrl_mode == 3 && ctrl_post_side_0[2])
    for (int c = 0; c < 4; c++)
      if (vit_takes_part[c])
        vit_ready_at[c].push_back(cycle + 12 + vit_length + 2 * vit_wrap);
  for (int c = 0; c < 4; c++) begin
    if (ctrl_send[c]) begin
      if (!stat_decisions[c])
        fail($sformatf("send to cluster %0d without decisions", c));
      vit_drop_at[c] = cycle + 6;
    end
    if (vit_drop_at[c] == cycle) begin
      stat_decisions[c] <= 0;
      vit_drop_at[c] = 0;
    end else if (!stat_decisions[c] && vit_drop_at[c] == 0 && vit_ready_at[c].size() > 0 && vit_ready_at[c][0] <= cycle) begin
      void'(vit_ready_at[c].pop_front());
      stat_decisions[c] <= 1;
    end
  end
end

// TURBO CLUSTERS
int turbo_busy_until = 0;
int turbo_rows = 0;
int turbo_windows = 0;
int turbo_length = 0;
int turbo_bits = 0;
int turbo_halves = 0;

always @(posedge clk) begin
  if (ctrl_check_op == 3) begin
    turbo_busy_until = cycle + 40;
    if (ctrl_post_side_0[1] && ctrl_turbo_info[7:0] == 0 && !ctrl_post_side_0[3])
      ;
  end
  if (ctrl_post_read != 0 && ctrl_mode == 2 && ctrl_turbo_info[19])
    turbo_halves++;
  stat_trellis_idle <= (cycle > turbo_busy_until) ? 4'hf : 4'h0;
  stat_check_idle <= cycle > turbo_busy_until + 2;
end

// PACKER
// Beats enter in command order and leave under random back-pressure; the queue must never pass 8 beats.
logic [64:0] packer [$];
int unload_group_bits = 0;
logic        ready_now;
logic        slow_drain = 1;
int          most_queued = 0;

always @(posedge clk) begin
  stat_out_taken <= 0;
  if (ctrl_post_target == 1 && ctrl_post_read != 0)
    for (int g = 0; g < 2; g++)
      if (ctrl_post_read[g])
        packer.push_back({1'b0, 64'h1d});
  if (ctrl_check_op == 4) begin
    turbo_bits += turbo_windows;
    turbo_rows++;
    if (turbo_bits >= 64 || turbo_rows == turbo_length) begin
      packer.push_back({1'b0, 64'h7d});
      turbo_bits = (turbo_bits >= 64) ? turbo_bits - 64 : 0;
    end
  end
  if (ctrl_out_valid && ctrl_out_op == 1)
    for (int b = 0; b < ctrl_out_beats; b++)
      packer.push_back({1'b0, 64'h3d});
  if (ctrl_out_valid && ctrl_out_op == 0)
    packer.push_back({1'b1, ctrl_out_status});
  if (packer.size() > most_queued)
    most_queued = packer.size();
  if (packer.size() > 8)
    fail($sformatf("packer queue holds %0d beats", packer.size()));
  ready_now = slow_drain ? (($urandom % 16) == 0) : (($urandom % 4) != 0);
  if (packer.size() > 0 && ready_now) begin
    leave(packer.pop_front());
    stat_out_taken <= 1;
  end
end

// OUTPUT CHECK
typedef struct {
  logic [15:0] tag;
  logic [3:0]  outcome;
  int          beats;
  int          iterations;
  int          parity;
} expect_t;

expect_t expected [$];
int data_beats = 0;
int statuses = 0;

task automatic leave(input logic [64:0] beat);
  if (!beat[64]) begin
    data_beats++;
  end else begin
    expect_t e;
    statuses++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected status %h", beat[63:0]));
    end else begin
      e = expected.pop_front();
      if (beat[15:0] != e.tag || beat[19:16] != e.outcome || beat[55:48] != e.beats || data_beats != e.beats)
        fail($sformatf("status %h (after %0d data beats), expected tag %h outcome %0d beats %0d", beat[63:0], data_beats,
                       e.tag, e.outcome, e.beats));
      if (e.iterations >= 0 && beat[29:24] != e.iterations)
        fail($sformatf("tag %h ran %0d iterations, expected %0d", e.tag, beat[29:24], e.iterations));
      if (e.parity >= 0 && beat[30] != e.parity)
        fail($sformatf("tag %h parity %0d", e.tag, beat[30]));
    end
    data_beats = 0;
  end
endtask

task automatic expect_status(input logic [15:0] tag, input logic [3:0] outcome, input int beats, input int iterations, input int parity);
  expect_t e;
  e.tag = tag;
  e.outcome = outcome;
  e.beats = beats;
  e.iterations = iterations;
  e.parity = parity;
  expected.push_back(e);
endtask

// PACKET DRIVER
task automatic send_beat(input logic [127:0] data, input logic header, input logic last, input logic [1:0] status);
  parse_valid <= 1;
  parse_data <= data;
  parse_header <= header;
  parse_end <= last;
  parse_status <= status;
  @(posedge clk);
  while (!parse_ready)
    @(posedge clk);
  parse_valid <= 0;
endtask

function automatic logic [127:0] header(input logic [3:0] kind, input logic [15:0] tag, input logic [15:0] length, input logic [1:0] count);
  logic [127:0] h;
  h = 0;
  h[3:0] = kind;
  h[23:8] = tag;
  h[39:24] = length;
  h[41:40] = count;
  return h;
endfunction

task automatic send_packet(input logic [127:0] head, input logic [127:0] payload [$]);
  int n;
  n = payload.size();
  send_beat(head, 1, n == 0, 0);
  for (int i = 0; i < n; i++)
    send_beat(payload[i], 0, i == n - 1, 0);
endtask

task automatic send_block(input logic [3:0] kind, input logic [15:0] tag, input int beats, input logic [1:0] count);
  logic [127:0] payload [$];
  payload = {};
  for (int i = 0; i < beats; i++)
    payload.push_back({tag, 112'(i)});
  send_packet(header(kind, tag, beats, count), payload);
endtask

// LDPC SETTINGS: rows alternate the column groups, columns spread over the code.
task automatic ldpc_settings(input logic [15:0] tag, input int columns, input int rows, input int degree, input int outputs, input int iterations, input logic two);
  logic [127:0] payload [$];
  logic [127:0] p;
  int edges;
  int e;
  logic [127:0] beat;
  edges = rows * degree;
  p = 0;
  p[3:0] = 1;
  p[10:4] = columns;
  p[17:11] = rows;
  p[24:18] = outputs;
  p[34:25] = edges;
  p[40:35] = iterations;
  p[43:41] = 2;
  p[44] = 1;
  p[45] = two;
  payload = {};
  payload.push_back(p);
  beat = 0;
  e = 0;
  for (int r = 0; r < rows; r++)
    for (int k = 0; k < degree; k++) begin
      int c;
      c = 2 * ((r + k / 2) % (columns / 2)) + (k % 2);
      beat[16 * (e % 8) +: 16] = {1'b0, c[0], k == degree - 1, 6'(r + k), 7'(c)};
      e++;
      if (e % 8 == 0) begin
        payload.push_back(beat);
        beat = 0;
      end
    end
  if (e % 8 != 0)
    payload.push_back(beat);
  send_packet(header(1, tag, payload.size(), 0), payload);
endtask

task automatic viterbi_settings(input logic [15:0] tag, input int length, input int wrap);
  logic [127:0] payload [$];
  logic [127:0] p;
  p = 0;
  p[3:0] = 3;
  p[12:4] = length;
  p[20:13] = wrap;
  p[28:22] = 7'o133;
  p[35:29] = 7'o171;
  payload = {};
  payload.push_back(p);
  send_packet(header(1, tag, 1, 0), payload);
endtask

task automatic turbo_settings(input logic [15:0] tag, input int size, input int f1, input int f2, input int iterations);
  logic [127:0] payload [$];
  logic [127:0] p;
  p = 0;
  p[3:0] = 2;
  p[16:4] = size;
  p[29:17] = f1;
  p[42:30] = f2;
  p[46:43] = iterations;
  payload = {};
  payload.push_back(p);
  send_packet(header(1, tag, 1, 0), payload);
endtask

initial begin
  repeat (4) @(posedge clk);
  rst_n <= 1;
  repeat (2) @(posedge clk);

  // LDPC: three codewords of a two-slot code, early stop after the second iteration
  pass_from = 2;
  ldpc_settings(16'h1001, 8, 6, 6, 8, 8, 1);
  expect_status(16'h1001, 1, 0, -1, -1);
  for (int b = 0; b < 3; b++) begin
    send_block(2, 16'h1100 + b, 32, 0);
    expect_status(16'h1100 + b, 0, 8, 2, 1);
    if (b == 0) begin
      send_block(2, 16'h1180, 31, 0);
      expect_status(16'h1180, 6, 0, -1, -1);
    end
  end

  // VITERBI: groups of three and one blocks, N = 100 (two beats a block)
  viterbi_settings(16'h2001, 100, 10);
  expect_status(16'h2001, 1, 0, -1, -1);
  send_block(4, 16'h2100, 3 * 13, 2);
  expect_status(16'h2100, 0, 6, 0, 0);
  send_block(4, 16'h2101, 13, 0);
  expect_status(16'h2101, 0, 2, 0, 0);
  send_block(4, 16'h2102, 2 * 13, 1);
  expect_status(16'h2102, 0, 4, 0, 0);

  // TURBO: K = 1056 (32 windows of 33 steps), two iterations
  turbo_windows = 32;
  turbo_length = 33;
  turbo_settings(16'h3001, 1056, 17, 66, 2);
  expect_status(16'h3001, 1, 0, -1, -1);
  send_block(3, 16'h3100, 4 * (33 + 17 + 1), 0);
  expect_status(16'h3100, 0, 17, 2, 0);

  // LDPC again after the mode changes
  pass_from = 1;
  ldpc_settings(16'h4001, 10, 4, 5, 10, 3, 0);
  expect_status(16'h4001, 1, 0, -1, -1);
  send_block(2, 16'h4100, 40, 0);
  expect_status(16'h4100, 0, 10, 1, 1);

  begin
    int guard;
    guard = 0;
    while ((expected.size() > 0 || packer.size() > 0) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
  end
  if (expected.size() != 0)
    fail($sformatf("%0d status beats missing", expected.size()));
  if (turbo_halves != 4)
    fail($sformatf("turbo ran %0d half-iterations", turbo_halves));
  $display("statuses %0d, cycles %0d, most beats queued %0d", statuses, cycle, most_queued);
  $display("register copy checks %0d", copy_checks);
  if (copy_checks < 100)
    fail("too few register copy checks");
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL: %0d errors", errors);
  $finish;
end

initial begin
  #20000000;
  $display("BENCH FAIL: watchdog");
  $finish;
end

endmodule
