// Message bank at its ports: load, LDPC read and write-back through a delaying cluster stand-in, records,
// unload, Viterbi decisions and status beats on m_bits.
module message_bank_tb;

logic clk = 0;
logic rst_n = 0;

logic [127:0] c0_post_out;
logic c0_post_out_valid, c0_post_out_first, c0_post_out_last, c0_post_out_slot;
logic [19:0] c0_post_out_info;
logic [127:0] c0_post_in = 0;
logic c0_post_in_valid = 0;
logic [127:0] c0_msg_out;
logic c0_msg_out_valid, c0_msg_out_first, c0_msg_out_last;
logic [127:0] c0_msg_in = 0;
logic c0_msg_in_valid = 0, c0_msg_in_first = 0, c0_msg_in_last = 0;
logic [17:0] c0_msg_in_info = 0;
logic [127:0] c1_post_out;
logic c1_post_out_valid, c1_post_out_first, c1_post_out_last, c1_post_out_slot;
logic [19:0] c1_post_out_info;
logic [127:0] c1_post_in = 0;
logic c1_post_in_valid = 0;
logic [127:0] c1_msg_out;
logic c1_msg_out_valid, c1_msg_out_first, c1_msg_out_last;
logic [127:0] c1_msg_in = 0;
logic c1_msg_in_valid = 0, c1_msg_in_first = 0, c1_msg_in_last = 0;
logic [17:0] c1_msg_in_info = 0;
logic [127:0] c2_post_out;
logic c2_post_out_valid, c2_post_out_first, c2_post_out_last, c2_post_out_slot;
logic [19:0] c2_post_out_info;
logic [127:0] c2_post_in = 0;
logic c2_post_in_valid = 0;
logic [127:0] c2_msg_out;
logic c2_msg_out_valid, c2_msg_out_first, c2_msg_out_last;
logic [127:0] c2_msg_in = 0;
logic c2_msg_in_valid = 0, c2_msg_in_first = 0, c2_msg_in_last = 0;
logic [17:0] c2_msg_in_info = 0;
logic [127:0] c3_post_out;
logic c3_post_out_valid, c3_post_out_first, c3_post_out_last, c3_post_out_slot;
logic [19:0] c3_post_out_info;
logic [127:0] c3_post_in = 0;
logic c3_post_in_valid = 0;
logic [127:0] c3_msg_out;
logic c3_msg_out_valid, c3_msg_out_first, c3_msg_out_last;
logic [127:0] c3_msg_in = 0;
logic c3_msg_in_valid = 0, c3_msg_in_first = 0, c3_msg_in_last = 0;
logic [17:0] c3_msg_in_info = 0;

logic [1:0] ctrl_mode = 0;
logic [1:0] ctrl_post_read = 0;
logic [7:0] ctrl_post_row_0 = 0;
logic [7:0] ctrl_post_row_1 = 0;
logic ctrl_post_first_group = 0;
logic [5:0] ctrl_post_rotation_0 = 0;
logic [5:0] ctrl_post_rotation_1 = 0;
logic [1:0] ctrl_post_target = 0;
logic ctrl_post_write_back = 0;
logic [11:0] ctrl_post_side_0 = 0;
logic [11:0] ctrl_post_side_1 = 0;
logic [19:0] ctrl_turbo_info = 0;
logic [2:0] ctrl_check_op = 0;
logic [7:0] ctrl_check_address = 0;
logic [2:0] ctrl_check_side = 0;
logic [4:0] ctrl_perm_square = 0;
logic [2:0] ctrl_perm_windows = 0;
logic ctrl_out_valid = 0;
logic ctrl_out_op = 0;
logic [63:0] ctrl_out_status = 0;
logic [1:0] ctrl_out_cluster = 0;
logic [2:0] ctrl_out_beats = 0;
logic stat_out_taken;
logic stat_check_idle;
logic stat_collision;
logic load_valid = 0;
logic [10:0] load_address = 0;
logic [127:0] load_data = 0;
logic [3:0] load_credit;
int credits = 8;
int credit_waits = 0;
logic [63:0] m_bits_tdata;
logic m_bits_tvalid;
logic m_bits_tlast;
logic m_bits_tready = 0;
logic [5:0] scan_out;

message_bank u_dut (
  .clk                   (clk),
  .rst_n                 (rst_n),
  .scan_en               (1'b0),
  .test_mode             (1'b0),
  .scan_in               (6'd0),
  .scan_out              (scan_out),
  .c0_post_out (c0_post_out),
  .c0_post_out_valid (c0_post_out_valid),
  .c0_post_out_first (c0_post_out_first),
  .c0_post_out_last (c0_post_out_last),
  .c0_post_out_slot (c0_post_out_slot),
  .c0_post_out_info (c0_post_out_info),
  .c0_post_in (c0_post_in),
  .c0_post_in_valid (c0_post_in_valid),
  .c0_post_in_first (1'b0),
  .c0_post_in_last (1'b0),
  .c0_post_in_slot (1'b0),
  .c0_msg_out (c0_msg_out),
  .c0_msg_out_valid (c0_msg_out_valid),
  .c0_msg_out_first (c0_msg_out_first),
  .c0_msg_out_last (c0_msg_out_last),
  .c0_msg_in (c0_msg_in),
  .c0_msg_in_valid (c0_msg_in_valid),
  .c0_msg_in_first (c0_msg_in_first),
  .c0_msg_in_last (c0_msg_in_last),
  .c0_msg_in_info (c0_msg_in_info),
  .c1_post_out (c1_post_out),
  .c1_post_out_valid (c1_post_out_valid),
  .c1_post_out_first (c1_post_out_first),
  .c1_post_out_last (c1_post_out_last),
  .c1_post_out_slot (c1_post_out_slot),
  .c1_post_out_info (c1_post_out_info),
  .c1_post_in (c1_post_in),
  .c1_post_in_valid (c1_post_in_valid),
  .c1_post_in_first (1'b0),
  .c1_post_in_last (1'b0),
  .c1_post_in_slot (1'b0),
  .c1_msg_out (c1_msg_out),
  .c1_msg_out_valid (c1_msg_out_valid),
  .c1_msg_out_first (c1_msg_out_first),
  .c1_msg_out_last (c1_msg_out_last),
  .c1_msg_in (c1_msg_in),
  .c1_msg_in_valid (c1_msg_in_valid),
  .c1_msg_in_first (c1_msg_in_first),
  .c1_msg_in_last (c1_msg_in_last),
  .c1_msg_in_info (c1_msg_in_info),
  .c2_post_out (c2_post_out),
  .c2_post_out_valid (c2_post_out_valid),
  .c2_post_out_first (c2_post_out_first),
  .c2_post_out_last (c2_post_out_last),
  .c2_post_out_slot (c2_post_out_slot),
  .c2_post_out_info (c2_post_out_info),
  .c2_post_in (c2_post_in),
  .c2_post_in_valid (c2_post_in_valid),
  .c2_post_in_first (1'b0),
  .c2_post_in_last (1'b0),
  .c2_post_in_slot (1'b0),
  .c2_msg_out (c2_msg_out),
  .c2_msg_out_valid (c2_msg_out_valid),
  .c2_msg_out_first (c2_msg_out_first),
  .c2_msg_out_last (c2_msg_out_last),
  .c2_msg_in (c2_msg_in),
  .c2_msg_in_valid (c2_msg_in_valid),
  .c2_msg_in_first (c2_msg_in_first),
  .c2_msg_in_last (c2_msg_in_last),
  .c2_msg_in_info (c2_msg_in_info),
  .c3_post_out (c3_post_out),
  .c3_post_out_valid (c3_post_out_valid),
  .c3_post_out_first (c3_post_out_first),
  .c3_post_out_last (c3_post_out_last),
  .c3_post_out_slot (c3_post_out_slot),
  .c3_post_out_info (c3_post_out_info),
  .c3_post_in (c3_post_in),
  .c3_post_in_valid (c3_post_in_valid),
  .c3_post_in_first (1'b0),
  .c3_post_in_last (1'b0),
  .c3_post_in_slot (1'b0),
  .c3_msg_out (c3_msg_out),
  .c3_msg_out_valid (c3_msg_out_valid),
  .c3_msg_out_first (c3_msg_out_first),
  .c3_msg_out_last (c3_msg_out_last),
  .c3_msg_in (c3_msg_in),
  .c3_msg_in_valid (c3_msg_in_valid),
  .c3_msg_in_first (c3_msg_in_first),
  .c3_msg_in_last (c3_msg_in_last),
  .c3_msg_in_info (c3_msg_in_info),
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
  .load_valid            (load_valid),
  .load_address          (load_address),
  .load_data             (load_data),
  .load_credit           (load_credit),
  .m_bits_tdata          (m_bits_tdata),
  .m_bits_tvalid         (m_bits_tvalid),
  .m_bits_tlast          (m_bits_tlast),
  .m_bits_tready         (m_bits_tready)
);

always #5 clk = ~clk;

localparam GAP = 14;                  // cycles between single-pair rows

int cycle = 0;
int errors = 0;
int checks = 0;
bit phase = 0;                        // 1: the current cycle is a write phase
logic [511:0] model [512];
logic [64:0] expected_beats [$];
int beats_seen = 0;
int record_read_cycle [$];
logic [511:0] record_expected [$];
int taken_seen = 0;

always @(posedge clk) begin
  cycle <= cycle + 1;
  phase <= rst_n ? ~phase : 1'b0;
end

function automatic logic [511:0] random_word();
  logic [511:0] value;
  for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom;
  return value;
endfunction

function automatic logic [511:0] rotate(logic [511:0] word, int shift);
  logic [511:0] result;
  for (int i = 0; i < 64; i++) result[8*i +: 8] = word[8*((i + shift) % 64) +: 8];
  return result;
endfunction

// the stand-in's L_new: every LLR plus 3
function automatic logic [511:0] update(logic [511:0] word);
  logic [511:0] result;
  for (int i = 0; i < 64; i++) result[8*i +: 8] = word[8*i +: 8] + 8'd3;
  return result;
endfunction

function automatic logic [63:0] signs(logic [511:0] word);
  logic [63:0] result;
  for (int i = 0; i < 64; i++) result[i] = word[8*i + 7];
  return result;
endfunction

task automatic fail(string text);
  errors++;
  if (errors < 8) $display("cycle %0d: %s", cycle, text);
endtask

// CLUSTER STAND-IN
// Returns every LDPC slot D + 4 edges after the bank sent it, D being the slots of its row from first to
// last, so each word is written D + 9 edges after its read. With +late_bubble the first row of one word
// comes back four cycles late, which the bank's loop assertion must report once.
bit late_bubble = 0;
bit late_done = 0;
bit in_row = 0;
logic [511:0] row_word [$];
logic row_valid [$];
int row_cycle [$];
logic [511:0] return_word [int];
logic return_valid [int];

always @(negedge clk) begin
  if (ctrl_mode == 2'd1) begin
    if (return_word.exists(cycle)) begin
      {c3_post_in, c2_post_in, c1_post_in, c0_post_in} = update(return_word[cycle]);
      {c3_post_in_valid, c2_post_in_valid, c1_post_in_valid, c0_post_in_valid} = {4{return_valid[cycle]}};
      return_word.delete(cycle);
      return_valid.delete(cycle);
    end else begin
      {c3_post_in_valid, c2_post_in_valid, c1_post_in_valid, c0_post_in_valid} = 4'b0000;
    end

    if (c0_post_out_first) in_row = 1;
    if (in_row) begin
      row_word.push_back({c3_post_out, c2_post_out, c1_post_out, c0_post_out});
      row_valid.push_back(c0_post_out_valid);
      row_cycle.push_back(cycle);
    end
    if (in_row && c0_post_out_last) begin
      int slots;
      int words;
      int delay;
      slots = row_word.size();
      words = 0;
      foreach (row_valid[k]) words += row_valid[k];
      delay = slots + 3;
      if (late_bubble && !late_done && words == 1) begin
        delay += 4;
        late_done = 1;
      end
      foreach (row_word[k]) begin
        return_word[row_cycle[k] + delay] = row_word[k];
        return_valid[row_cycle[k] + delay] = row_valid[k];
      end
      row_word.delete();
      row_valid.delete();
      row_cycle.delete();
      in_row = 0;
    end
  end
end

// STREAM MONITOR
always @(posedge clk) begin
  if (rst_n) begin
    if (stat_collision) fail("collision");
    if (stat_out_taken) taken_seen++;
    if (m_bits_tvalid && m_bits_tready) begin
      if (expected_beats.size() == 0) fail("unexpected beat");
      else begin
        if ({m_bits_tlast, m_bits_tdata} !== expected_beats[0]) fail($sformatf("beat %0d wrong", beats_seen));
        void'(expected_beats.pop_front());
      end
      beats_seen++;
    end
  end
end

task automatic step();
  @(negedge clk);
  ctrl_post_read = 0;
  ctrl_check_op = 0;
  ctrl_out_valid = 0;
  ctrl_post_write_back = 0;
  ctrl_post_target = 0;
  ctrl_post_side_0 = 0;
  ctrl_post_side_1 = 0;
endtask

// waits until a read command now reaches the macros in a read phase
task automatic to_read_slot();
  while (!phase) step();
endtask

int credit_most = 0;

always @(posedge clk) begin
  credits += load_credit;
  if (load_credit > credit_most)
    credit_most = load_credit;
end

task automatic load_word(int address, logic [511:0] value);
  for (int beat = 0; beat < 4; beat++) begin
    while (credits == 0) begin
      credit_waits++;
      @(negedge clk);
    end
    load_valid = 1;
    load_address = {address[8:0], beat[1:0]};
    load_data = value[128*beat +: 128];
    credits--;
    @(negedge clk);
    load_valid = 0;
  end
  model[address] = value;
endtask

// pair read of two words with rotations; checks both slots at the ports
task automatic pair_read(int row_0, int row_1, bit first, int rot_0, int rot_1, bit write, bit bubble);
  logic [511:0] first_word;
  logic [511:0] second_word;
  int first_rot;
  int second_rot;
  to_read_slot();
  ctrl_post_read = bubble ? (first ? 2'b10 : 2'b01) : 2'b11;
  ctrl_post_row_0 = row_0;
  ctrl_post_row_1 = row_1;
  ctrl_post_first_group = first;
  ctrl_post_rotation_0 = rot_0;
  ctrl_post_rotation_1 = rot_1;
  ctrl_post_target = 0;
  ctrl_post_write_back = write;
  ctrl_post_side_0 = {8'h5a, 4'b0011};
  ctrl_post_side_1 = {8'h00, 3'b010, ~bubble};
  first_word = first ? model[2 * row_1 + 1] : model[2 * row_0];
  second_word = first ? model[2 * row_0] : model[2 * row_1 + 1];
  first_rot = first ? rot_1 : rot_0;
  second_rot = first ? rot_0 : rot_1;
  // edge e is the next one; slot 0 shows after e + 4, slot 1 after e + 5
  repeat (4) step();
  checks++;
  if ({c3_post_out, c2_post_out, c1_post_out, c0_post_out} !== rotate(first_word, first_rot)) fail("slot 0 data");
  if (!c0_post_out_valid || !c3_post_out_first || c1_post_out_last || c2_post_out_info != 20'h5a) fail("slot 0 sideband");
  step();
  if (!bubble && {c3_post_out, c2_post_out, c1_post_out, c0_post_out} !== rotate(second_word, second_rot)) fail("slot 1 data");
  if (c0_post_out_valid == bubble || !c2_post_out_last || c1_post_out_first) fail("slot 1 sideband");
  step();
  if (c0_post_out_valid) fail("valid after the pair");
  if (write) begin
    if (first) begin
      model[2 * row_1 + 1] = update(model[2 * row_1 + 1]);
      if (!bubble) model[2 * row_0] = update(model[2 * row_0]);
    end else begin
      model[2 * row_0] = update(model[2 * row_0]);
      if (!bubble) model[2 * row_1 + 1] = update(model[2 * row_1 + 1]);
    end
  end
endtask

task automatic unload(int row_0, int row_1, bit both);
  to_read_slot();
  ctrl_post_read = both ? 2'b11 : 2'b10;
  ctrl_post_row_0 = row_0;
  ctrl_post_row_1 = row_1;
  ctrl_post_target = 1;
  if (both) expected_beats.push_back({1'b0, signs(model[2 * row_0])});
  expected_beats.push_back({1'b0, signs(model[2 * row_1 + 1])});
  step();
endtask

task automatic status_beat(logic [63:0] value);
  ctrl_out_valid = 1;
  ctrl_out_op = 0;
  ctrl_out_status = value;
  expected_beats.push_back({1'b1, value});
  step();
endtask

initial begin
  late_bubble = $test$plusargs("late_bubble");
  repeat (4) step();
  rst_n = 1;
  if (load_credit !== 1'b0) fail("load_credit high after reset");
  step();

  // LOAD
  for (int a = 0; a < 32; a++) load_word(a, random_word());
  repeat (6) step();

  while (credits != 8) step();
  if (credit_most < 2) fail("no write edge took more than one load beat");

  // LDPC ROWS
  ctrl_mode = 1;
  repeat (2) step();
  for (int n = 0; n < 40; n++) begin
    int row_0;
    int row_1;
    row_0 = $urandom_range(15);
    row_1 = $urandom_range(15);
    pair_read(row_0, row_1, $urandom_range(1), $urandom_range(63), $urandom_range(63), 1, $urandom_range(3) == 0);
    repeat (GAP) step();
  end

  // back-to-back pairs of one row: reads on every read edge
  begin
    int rows [4] = '{3, 5, 7, 9};
    to_read_slot();
    for (int p = 0; p < 4; p++) begin
      ctrl_post_read = 2'b11;
      ctrl_post_row_0 = rows[p];
      ctrl_post_row_1 = rows[p];
      ctrl_post_first_group = p[0];
      ctrl_post_rotation_0 = 7 * p;
      ctrl_post_rotation_1 = 11 * p;
      ctrl_post_write_back = 1;
      ctrl_post_side_0 = (p == 0) ? 12'h003 : 12'h001;
      ctrl_post_side_1 = (p == 3) ? 12'h005 : 12'h001;
      model[2 * rows[p]] = update(model[2 * rows[p]]);
      model[2 * rows[p] + 1] = update(model[2 * rows[p] + 1]);
      step();
      step();
    end
    repeat (GAP + 4) step();
  end

  // UNLOAD AND STATUS
  m_bits_tready = 1;
  for (int r = 0; r < 16; r++) begin
    unload(r, r, r != 15);
    step();
  end
  status_beat(64'h0000_0000_0001_abcd);
  fork
    begin
      for (int n = 0; n < 60; n++) begin
        m_bits_tready = $urandom_range(1);
        @(negedge clk);
      end
      m_bits_tready = 1;
    end
  join
  repeat (10) step();

  // RECORDS
  // Zero records push the write addresses of row records; their returned bytes are read back.
  begin
    logic [511:0] bytes [3];
    for (int j = 0; j < 3; j++) begin
      ctrl_check_op = 2;
      ctrl_check_address = 40 + j;
      ctrl_check_side = {1'b0, j == 2, j == 0};
      step();
      checks++;
    end
    step();
    for (int j = 0; j < 3; j++) begin
      bytes[j] = random_word();
      {c3_msg_in, c2_msg_in, c1_msg_in, c0_msg_in} = bytes[j];
      {c3_msg_in_valid, c2_msg_in_valid, c1_msg_in_valid, c0_msg_in_valid} = 4'b1111;
      {c3_msg_in_first, c2_msg_in_first, c1_msg_in_first, c0_msg_in_first} = {4{j == 0}};
      {c3_msg_in_last, c2_msg_in_last, c1_msg_in_last, c0_msg_in_last} = {4{j == 2}};
      @(negedge clk);
    end
    {c3_msg_in_valid, c2_msg_in_valid, c1_msg_in_valid, c0_msg_in_valid} = 4'b0000;
    {c3_msg_in_first, c2_msg_in_first, c1_msg_in_first, c0_msg_in_first} = 4'b0000;
    {c3_msg_in_last, c2_msg_in_last, c1_msg_in_last, c0_msg_in_last} = 4'b0000;
    repeat (3) step();
    for (int j = 0; j < 3; j++) begin
      ctrl_check_op = 1;
      ctrl_check_address = 40 + j;
      ctrl_check_side = {1'b0, j == 2, j == 0};
      record_expected.push_back(bytes[j]);
      step();
    end
    repeat (6) step();
    if (record_expected.size() != 0) fail("record bytes not seen");
  end
  repeat (4) step();

  // VITERBI DECISIONS
  ctrl_mode = 3;
  step();
  ctrl_out_valid = 1;
  ctrl_out_op = 1;
  ctrl_out_cluster = 2;
  ctrl_out_beats = 2;
  step();
  repeat (2) step();
  for (int b = 0; b < 2; b++) begin
    logic [63:0] value;
    value = {$urandom, $urandom};
    c2_post_in = {64'd0, value};
    c2_post_in_valid = 1;
    expected_beats.push_back({1'b0, value});
    @(negedge clk);
  end
  c2_post_in_valid = 0;
  status_beat(64'h0000_0000_0003_0042);
  repeat (20) step();

  // TURBO
  // Results of the natural half fill check rows 0 to 3 unpermuted, then interleaved steps gather them by the
  // window map and take the parity from the lower half of a posterior word, and natural steps build items
  // from the posterior's systematic LLRs and the stored values.
  ctrl_mode = 2;
  ctrl_perm_windows = 5;
  ctrl_perm_square = 2;
  step();
  begin
    logic [511:0] rows [4];
    logic [511:0] rows_scattered;
    ctrl_check_op = 3;
    ctrl_check_address = 0;
    ctrl_post_side_0 = 12'h001;
    step();
    repeat (8) step();
    for (int r = 0; r < 4; r++) begin
      rows[r] = random_word();
      {c3_msg_in, c2_msg_in, c1_msg_in, c0_msg_in} = rows[r];
      {c3_msg_in_valid, c2_msg_in_valid, c1_msg_in_valid, c0_msg_in_valid} = 4'b1111;
      {c3_msg_in_info, c2_msg_in_info, c1_msg_in_info, c0_msg_in_info} = {4{10'd0, r[7:0]}};
      @(negedge clk);
    end
    {c3_msg_in_valid, c2_msg_in_valid, c1_msg_in_valid, c0_msg_in_valid} = 4'b0000;
    repeat (8) step();
    if (!stat_check_idle) fail("check queue not idle");

    for (int r = 0; r < 4; r++) begin
      int a;
      int b;
      logic [511:0] expected_items;
      logic [511:0] word;
      a = 2 * $urandom_range(15) + 1;
      b = $urandom_range(31);
      for (int w = 0; w < 32; w++) begin
        int source;
        source = (b + a * w + 2 * w * w) % 32;
        expected_items[16*w +: 16] = rows[r][16*source +: 16];
      end
      to_read_slot();
      ctrl_check_op = 3;
      ctrl_check_address = r;
      ctrl_turbo_info = {2'b00, b[4:0], a[4:0], 8'd100 + r[7:0]};
      ctrl_post_side_0 = 12'h00b;
      ctrl_post_read = 2'b01;
      ctrl_post_row_0 = r;
      ctrl_post_target = 2;
      word = model[2 * r];
      repeat (5) step();
      checks++;
      if ({c3_msg_out, c2_msg_out, c1_msg_out, c0_msg_out} !== expected_items) fail("gathered items");
      if (!c1_msg_out_valid) fail("item valid");
      for (int c = 0; c < 4; c++) begin
        logic [127:0] slice;
        slice = {c3_post_out, c2_post_out, c1_post_out, c0_post_out} >> (128 * c);
        if (slice[127:64] !== word[128*c +: 64]) fail("interleaved parity");
      end
      if (!c2_post_out_valid || !c3_post_out_slot || c0_post_out_info != {2'b00, b[4:0], a[4:0], 8'd100 + r[7:0]}) fail("step sideband");
      step();
    end

    // interleaved results are scattered back to the natural windows of row 6
    begin
      logic [511:0] result;
      logic [511:0] word;
      logic [511:0] expected_items;
      int a;
      int b;
      a = 2 * $urandom_range(15) + 1;
      b = $urandom_range(31);
      result = random_word();
      {c3_msg_in, c2_msg_in, c1_msg_in, c0_msg_in} = result;
      {c3_msg_in_valid, c2_msg_in_valid, c1_msg_in_valid, c0_msg_in_valid} = 4'b1111;
      {c3_msg_in_info, c2_msg_in_info, c1_msg_in_info, c0_msg_in_info} = {4{b[4:0], a[4:0], 8'd6}};
      @(negedge clk);
      {c3_msg_in_valid, c2_msg_in_valid, c1_msg_in_valid, c0_msg_in_valid} = 4'b0000;
      repeat (8) step();
      for (int w = 0; w < 32; w++) rows_scattered[16*((b + a * w + 2 * w * w) % 32) +: 16] = result[16*w +: 16];
      word = model[2 * 12];
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 8; k++)
          expected_items[128*c + 16*k +: 16] = {rows_scattered[128*c + 16*k + 8 +: 8], word[128*c + 8*k +: 8]};
      to_read_slot();
      ctrl_post_read = 2'b01;
      ctrl_post_row_0 = 12;
      ctrl_post_target = 2;
      ctrl_check_op = 3;
      ctrl_check_address = 6;
      ctrl_post_side_0 = 12'h001;
      repeat (5) step();
      checks++;
      if ({c3_msg_out, c2_msg_out, c1_msg_out, c0_msg_out} !== expected_items) fail("scattered results");
      repeat (2) step();
    end

    // natural steps: a pair read of words t and t + 1, then a step on the kept second word
    for (int t = 0; t < 4; t += 2) begin
      for (int half = 0; half < 2; half++) begin
        logic [511:0] word;
        logic [511:0] expected_items;
        word = model[2 * (t / 2 + 8) + half];
        for (int c = 0; c < 4; c++)
          for (int k = 0; k < 8; k++)
            expected_items[128*c + 16*k +: 16] = {rows[t + half][128*c + 16*k + 8 +: 8], word[128*c + 8*k +: 8]};
        if (half == 0) begin
          to_read_slot();
          ctrl_post_read = 2'b11;
          ctrl_post_row_0 = t / 2 + 8;
          ctrl_post_row_1 = t / 2 + 8;
          ctrl_post_first_group = 0;
          ctrl_post_target = 2;
        end
        ctrl_check_op = 3;
        ctrl_check_address = t + half;
        ctrl_turbo_info = 20'd0;
        ctrl_post_side_0 = 12'h001;
        repeat (5) step();
        checks++;
        if ({c3_msg_out, c2_msg_out, c1_msg_out, c0_msg_out} !== expected_items) fail("natural items");
        for (int c = 0; c < 4; c++) begin
          logic [127:0] slice;
          slice = {c3_post_out, c2_post_out, c1_post_out, c0_post_out} >> (128 * c);
          if (slice[127:64] !== word[128*c + 64 +: 64]) fail("natural parity");
        end
        if (half == 0) repeat (2) step();
      end
    end
  end
  repeat (4) step();

  // READ BACK EVERY WORD
  // Idle mode, so the stand-in returns nothing.
  ctrl_mode = 0;
  step();
  for (int r = 0; r < 16; r++) pair_read(r, r, 0, 0, 0, 0, 0);

  if (expected_beats.size() != 0) fail($sformatf("%0d beats never left", expected_beats.size()));
  if (taken_seen != beats_seen) fail("stat_out_taken count differs");
  $display("%0d checks, %0d beats", checks, beats_seen);
  if (errors == 0) $display("BENCH PASS");
  else $display("BENCH FAIL %0d errors", errors);
  $finish;
end

// record bytes at the ports, four edges after their read commands
always @(negedge clk) begin
  if (rst_n && ctrl_check_op == 3'd1) record_read_cycle.push_back(cycle + 4);
  if (record_read_cycle.size() != 0 && record_read_cycle[0] == cycle) begin
    void'(record_read_cycle.pop_front());
    checks++;
    if (!c0_msg_out_valid) fail("record byte not valid");
    if (record_expected.size() == 0) fail("record read without expected bytes");
    else begin
      if ({c3_msg_out, c2_msg_out, c1_msg_out, c0_msg_out} !== record_expected[0]) fail("record bytes differ");
      if (c1_msg_out_first != (record_expected.size() == 3) || c2_msg_out_last != (record_expected.size() == 1)) fail("record flags");
      void'(record_expected.pop_front());
    end
  end
end

initial begin
  #200000;
  $display("BENCH FAIL watchdog");
  $finish;
end

endmodule
