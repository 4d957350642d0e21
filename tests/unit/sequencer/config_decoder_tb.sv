// Configuration decoder: outcome codes, bank rule, schedule writes, ring allocation and load addresses.
module config_decoder_tb;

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
logic         schedule_write_valid;
logic [7:0]   schedule_write_address;
logic [63:0]  schedule_write_data;
logic         schedule_write_ready = 0;
logic         block_push;
logic [22:0]  block_entry;
logic         retire_push;
logic [25:0]  retire_entry;
logic         ring_free_valid = 0;
logic [8:0]   ring_free_words = 0;
logic         bank_release_valid = 0;
logic         bank_release_index = 0;
logic [1:0]   bank_mode_0, bank_mode_1;
logic [6:0]   ldpc_columns_0, ldpc_columns_1, ldpc_rows_0, ldpc_rows_1;
logic [6:0]   ldpc_output_columns_0, ldpc_output_columns_1;
logic [9:0]   ldpc_edges_0, ldpc_edges_1;
logic [5:0]   ldpc_max_iterations_0, ldpc_max_iterations_1;
logic [2:0]   ldpc_offset_0, ldpc_offset_1;
logic         ldpc_early_stop_0, ldpc_early_stop_1, ldpc_two_slots_0, ldpc_two_slots_1;
logic [12:0]  turbo_f1_0, turbo_f1_1, turbo_f2_0, turbo_f2_1;
logic [3:0]   turbo_iterations_0, turbo_iterations_1;
logic [2:0]   turbo_window_log2_0, turbo_window_log2_1;
logic [7:0]   turbo_window_length_0, turbo_window_length_1;
logic [4:0]   turbo_square_0, turbo_square_1;
logic [8:0]   viterbi_length_0, viterbi_length_1;
logic [7:0]   viterbi_wrap_0, viterbi_wrap_1;
logic         viterbi_rate_third_0, viterbi_rate_third_1;
logic [6:0]   viterbi_g0_0, viterbi_g0_1, viterbi_g1_0, viterbi_g1_1, viterbi_g2_0, viterbi_g2_1;

config_decoder u_dut (
  .clk (clk), .rst_n (rst_n),
  .parse_valid (parse_valid), .parse_ready (parse_ready), .parse_data (parse_data),
  .parse_header (parse_header), .parse_end (parse_end), .parse_status (parse_status),
  .load_valid (load_valid), .load_address (load_address), .load_data (load_data), .load_credit (load_credit), .load_blocked (),
  .schedule_write_valid (schedule_write_valid), .schedule_write_address (schedule_write_address),
  .schedule_write_data (schedule_write_data), .schedule_write_ready (schedule_write_ready),
  .block_push (block_push), .block_entry (block_entry), .block_space (1'b1),
  .retire_push (retire_push), .retire_entry (retire_entry), .retire_space (1'b1),
  .ring_free_valid (ring_free_valid), .ring_free_words (ring_free_words),
  .bank_release_valid (bank_release_valid), .bank_release_index (bank_release_index),
  .bank_mode_0 (bank_mode_0), .bank_mode_1 (bank_mode_1),
  .ldpc_columns_0 (ldpc_columns_0), .ldpc_columns_1 (ldpc_columns_1),
  .ldpc_rows_0 (ldpc_rows_0), .ldpc_rows_1 (ldpc_rows_1),
  .ldpc_output_columns_0 (ldpc_output_columns_0), .ldpc_output_columns_1 (ldpc_output_columns_1),
  .ldpc_edges_0 (ldpc_edges_0), .ldpc_edges_1 (ldpc_edges_1),
  .ldpc_max_iterations_0 (ldpc_max_iterations_0), .ldpc_max_iterations_1 (ldpc_max_iterations_1),
  .ldpc_offset_0 (ldpc_offset_0), .ldpc_offset_1 (ldpc_offset_1),
  .ldpc_early_stop_0 (ldpc_early_stop_0), .ldpc_early_stop_1 (ldpc_early_stop_1),
  .ldpc_two_slots_0 (ldpc_two_slots_0), .ldpc_two_slots_1 (ldpc_two_slots_1),
  .turbo_f1_0 (turbo_f1_0), .turbo_f1_1 (turbo_f1_1), .turbo_f2_0 (turbo_f2_0), .turbo_f2_1 (turbo_f2_1),
  .turbo_iterations_0 (turbo_iterations_0), .turbo_iterations_1 (turbo_iterations_1),
  .turbo_window_log2_0 (turbo_window_log2_0), .turbo_window_log2_1 (turbo_window_log2_1),
  .turbo_window_length_0 (turbo_window_length_0), .turbo_window_length_1 (turbo_window_length_1),
  .turbo_square_0 (turbo_square_0), .turbo_square_1 (turbo_square_1),
  .viterbi_length_0 (viterbi_length_0), .viterbi_length_1 (viterbi_length_1),
  .viterbi_wrap_0 (viterbi_wrap_0), .viterbi_wrap_1 (viterbi_wrap_1),
  .viterbi_rate_third_0 (viterbi_rate_third_0), .viterbi_rate_third_1 (viterbi_rate_third_1),
  .viterbi_g0_0 (viterbi_g0_0), .viterbi_g0_1 (viterbi_g0_1), .viterbi_g1_0 (viterbi_g1_0),
  .viterbi_g1_1 (viterbi_g1_1), .viterbi_g2_0 (viterbi_g2_0), .viterbi_g2_1 (viterbi_g2_1)
);

int errors = 0;
int cycle = 0;

// RECORDERS
logic [25:0] retired [$];
logic [22:0] blocks [$];
logic [10:0] loads [$];
logic [7:0]  schedule_addresses [$];
logic [63:0] schedule_words [$];
int credit_delay [$];

always @(posedge clk) begin
  cycle <= cycle + 1;
  schedule_write_ready <= ($urandom % 4) != 0;
  if (retire_push)
    retired.push_back(retire_entry);
  if (block_push)
    blocks.push_back(block_entry);
  if (schedule_write_valid && schedule_write_ready) begin
    schedule_addresses.push_back(schedule_write_address);
    schedule_words.push_back(schedule_write_data);
  end
  if (load_valid) begin
    loads.push_back(load_address);
    credit_delay.push_back(2 + ($urandom % 6));
  end
end

// The bank's queue returns each credit a few cycles after the beat.
int pending_credits = 0;
always @(posedge clk) begin
  load_credit <= 0;
  for (int i = 0; i < credit_delay.size(); i++)
    credit_delay[i] = credit_delay[i] - 1;
  if (credit_delay.size() > 0 && credit_delay[0] <= 0) begin
    void'(credit_delay.pop_front());
    load_credit <= 1;
  end
end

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
  if (($urandom % 3) == 0)
    @(posedge clk);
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

task automatic send_packet(input logic [127:0] head, input logic [127:0] payload [$], input logic [1:0] end_status);
  int n;
  n = payload.size();
  send_beat(head, 1, n == 0, (n == 0) ? end_status : 2'd0);
  for (int i = 0; i < n; i++)
    send_beat(payload[i], 0, i == n - 1, (i == n - 1) ? end_status : 2'd0);
endtask

task automatic wait_retired(input int count);
  int guard;
  guard = 0;
  while (retired.size() < count && guard < 5000) begin
    @(posedge clk);
    guard++;
  end
  if (retired.size() < count) begin
    $display("BENCH FAIL: timed out waiting for retire entry %0d", count);
    errors++;
  end
endtask

task automatic expect_retire(input int index, input logic block, input logic bank, input logic [3:0] kind, input logic [3:0] outcome, input logic [15:0] tag);
  logic [25:0] expected;
  expected = {block, bank, kind, outcome, tag};
  wait_retired(index + 1);
  if (retired[index] !== expected) begin
    $display("BENCH FAIL: retire %0d is %h, expected %h", index, retired[index], expected);
    errors++;
  end
endtask

function automatic logic [15:0] edge_word(input int column, input int rotation, input logic last);
  return {1'b0, column[0], last, rotation[5:0], column[6:0]};
endfunction

// SETTINGS BUILDERS
function automatic logic [127:0] ldpc_parameters(input int columns, input int rows, input int outputs, input int edges, input int iterations, input int offset, input logic early, input logic two);
  logic [127:0] p;
  p = 0;
  p[3:0] = 1;
  p[10:4] = columns;
  p[17:11] = rows;
  p[24:18] = outputs;
  p[34:25] = edges;
  p[40:35] = iterations;
  p[43:41] = offset;
  p[44] = early;
  p[45] = two;
  return p;
endfunction

function automatic logic [127:0] turbo_parameters(input int size, input int f1, input int f2, input int iterations);
  logic [127:0] p;
  p = 0;
  p[3:0] = 2;
  p[16:4] = size;
  p[29:17] = f1;
  p[42:30] = f2;
  p[46:43] = iterations;
  return p;
endfunction

function automatic logic [127:0] viterbi_parameters(input int length, input int wrap, input logic third);
  logic [127:0] p;
  p = 0;
  p[3:0] = 3;
  p[12:4] = length;
  p[20:13] = wrap;
  p[21] = third;
  p[28:22] = 7'o133;
  p[35:29] = 7'o171;
  p[42:36] = 7'o165;
  return p;
endfunction

// A two-row code on four columns, rows (0, 1, 2) and (1, 2, 3).
task automatic small_ldpc_settings(input logic [15:0] tag, input int column_limit, input logic two);
  logic [127:0] payload [$];
  logic [127:0] entries;
  payload = {};
  payload.push_back(ldpc_parameters(column_limit, 2, 2, 6, 10, 2, 1, two));
  entries = 0;
  entries[15:0] = edge_word(0, 5, 0);
  entries[31:16] = edge_word(1, 6, 0);
  entries[47:32] = edge_word(2, 7, 1);
  entries[63:48] = edge_word(1, 8, 0);
  entries[79:64] = edge_word(2, 9, 0);
  entries[95:80] = edge_word(3, 10, 1);
  payload.push_back(entries);
  send_packet(header(1, tag, 2, 0), payload, 0);
endtask

task automatic send_block(input logic [3:0] kind, input logic [15:0] tag, input int beats, input int length, input logic [1:0] count, input logic [1:0] end_status);
  logic [127:0] payload [$];
  payload = {};
  for (int i = 0; i < beats; i++)
    payload.push_back({tag, 96'd0, i[15:0]});
  send_packet(header(kind, tag, length, count), payload, end_status);
endtask

int r;

initial begin
  repeat (4) @(posedge clk);
  rst_n <= 1;
  repeat (2) @(posedge clk);

  // BLOCK BEFORE ANY SETTINGS
  send_block(2, 16'h0101, 4, 4, 0, 0);
  expect_retire(0, 0, 0, 2, 4, 16'h0101);

  // UNKNOWN TYPE, REPORTED BY THE PARSER
  send_beat(header(9, 16'h0102, 3, 0), 1, 1, 2);
  expect_retire(1, 0, 0, 9, 3, 16'h0102);

  // LDPC SETTINGS COMMIT INTO BANK 0
  small_ldpc_settings(16'h0201, 4, 1);
  expect_retire(2, 0, 0, 1, 1, 16'h0201);
  if (bank_mode_0 != 1 || ldpc_columns_0 != 4 || ldpc_rows_0 != 2 || ldpc_edges_0 != 6 || ldpc_offset_0 != 2 || !ldpc_two_slots_0) begin
    $display("BENCH FAIL: bank 0 fields wrong after commit");
    errors++;
  end
  if (schedule_addresses.size() != 2 || schedule_addresses[0] != 8'd0 || schedule_addresses[1] != 8'd1) begin
    $display("BENCH FAIL: schedule writes %p", schedule_addresses);
    errors++;
  end

  // LDPC BLOCK OF FOUR WORDS
  send_block(2, 16'h0301, 16, 16, 0, 0);
  expect_retire(3, 1, 0, 2, 0, 16'h0301);
  if (blocks.size() != 1 || blocks[0] != {2'd0, 9'd4, 9'd0, 1'b0, 2'd1}) begin
    $display("BENCH FAIL: block entry %h", blocks.size() ? blocks[0] : 0);
    errors++;
  end
  for (int i = 0; i < 16; i++)
    if (loads[i] != {9'(i / 4), 2'(i % 4)}) begin
      $display("BENCH FAIL: load %0d at %h", i, loads[i]);
      errors++;
    end

  // WRONG SIZE AND EARLY TLAST
  send_block(2, 16'h0302, 15, 15, 0, 0);
  expect_retire(4, 0, 0, 2, 6, 16'h0302);
  send_block(2, 16'h0303, 9, 16, 0, 1);
  expect_retire(5, 0, 0, 2, 2, 16'h0303);
  send_block(2, 16'h0304, 16, 16, 0, 0);
  expect_retire(6, 1, 0, 2, 0, 16'h0304);
  if (blocks.size() != 2 || blocks[1][11:3] != 9'd4) begin
    $display("BENCH FAIL: block after a dropped one is not at word 4");
    errors++;
  end

  // MODE MISMATCH
  send_block(4, 16'h0305, 2, 2, 1, 0);
  expect_retire(7, 0, 0, 4, 5, 16'h0305);

  // REJECTED SETTINGS LEAVE BANK 0 COMMITTED; BANK 0 IS IN USE, SO BANK 1 IS WRITTEN
  begin
    logic [127:0] payload [$];
    payload = {};
    payload.push_back(ldpc_parameters(4, 2, 2, 600, 10, 2, 1, 0));
    payload.push_back(128'd0);
    send_packet(header(1, 16'h0401, 2, 0), payload, 0);
  end
  expect_retire(8, 0, 1, 1, 7, 16'h0401);
  small_ldpc_settings(16'h0402, 2, 0);
  expect_retire(9, 0, 1, 1, 8, 16'h0402);
  send_block(2, 16'h0403, 16, 16, 0, 0);
  expect_retire(10, 1, 0, 2, 0, 16'h0403);

  // VITERBI SETTINGS INTO BANK 1, THEN A GROUP OF TWO BLOCKS
  begin
    logic [127:0] payload [$];
    payload = {};
    payload.push_back(viterbi_parameters(20, 4, 0));
    send_packet(header(1, 16'h0501, 1, 0), payload, 0);
  end
  expect_retire(11, 0, 1, 1, 1, 16'h0501);
  if (bank_mode_1 != 3 || viterbi_length_1 != 20 || viterbi_wrap_1 != 4) begin
    $display("BENCH FAIL: bank 1 Viterbi fields");
    errors++;
  end
  r = loads.size();
  send_block(4, 16'h0502, 6, 6, 1, 0);
  expect_retire(12, 1, 1, 4, 0, 16'h0502);
  for (int i = 0; i < 6; i++)
    if (loads[r + i] != {9'(12 + i / 2), 2'(i % 2)}) begin
      $display("BENCH FAIL: Viterbi load %0d at %h", i, loads[r + i]);
      errors++;
    end
  if (blocks[3] != {2'd1, 9'd4, 9'd12, 1'b1, 2'd3}) begin
    $display("BENCH FAIL: Viterbi block entry %h", blocks[3]);
    errors++;
  end

  // BOTH BANKS IN USE OR COMMITTED: SETTINGS WAIT FOR A RELEASE
  fork
    begin
      begin
        logic [127:0] payload [$];
        payload = {};
        payload.push_back(turbo_parameters(1056, 17, 66, 6));
        send_packet(header(1, 16'h0601, 1, 0), payload, 0);
      end
    end
    begin
      repeat (60) @(posedge clk);
      if (retired.size() != 13) begin
        $display("BENCH FAIL: settings did not wait for a free bank");
        errors++;
      end
      for (int i = 0; i < 3; i++) begin
        bank_release_valid <= 1;
        bank_release_index <= 0;
        @(posedge clk);
      end
      bank_release_valid <= 0;
    end
  join
  expect_retire(13, 0, 0, 1, 1, 16'h0601);
  if (bank_mode_0 != 2 || turbo_window_log2_0 != 5 || turbo_window_length_0 != 33 || turbo_square_0 != 2) begin
    $display("BENCH FAIL: turbo K = 1056 derived values %0d %0d %0d", turbo_window_log2_0, turbo_window_length_0, turbo_square_0);
    errors++;
  end
  send_block(3, 16'h0602, 4 * (33 + 17 + 1), 4 * (33 + 17 + 1), 0, 0);
  expect_retire(14, 1, 0, 3, 0, 16'h0602);
  if (blocks[4][20:12] != 9'd52) begin
    $display("BENCH FAIL: turbo block words %0d", blocks[4][20:12]);
    errors++;
  end

  // TURBO K = 40 AND A SIZE WITH L > 192
  bank_release_valid <= 1;
  bank_release_index <= 1;
  @(posedge clk);
  bank_release_valid <= 0;
  begin
    logic [127:0] payload [$];
    payload = {};
    payload.push_back(turbo_parameters(40, 3, 10, 2));
    send_packet(header(1, 16'h0701, 1, 0), payload, 0);
  end
  expect_retire(15, 0, 1, 1, 1, 16'h0701);
  if (turbo_window_log2_1 != 3 || turbo_window_length_1 != 5) begin
    $display("BENCH FAIL: turbo K = 40 gives W = %0d, L = %0d", 1 << turbo_window_log2_1, turbo_window_length_1);
    errors++;
  end
  bank_release_valid <= 1;
  bank_release_index <= 0;
  @(posedge clk);
  bank_release_valid <= 0;
  begin
    logic [127:0] payload [$];
    payload = {};
    payload.push_back(turbo_parameters(6136, 3, 10, 2));
    send_packet(header(1, 16'h0702, 1, 0), payload, 0);
  end
  expect_retire(16, 0, 0, 1, 7, 16'h0702);

  // VITERBI RATE 1/3 AT THE LIMIT AND ONE BEYOND
  begin
    logic [127:0] payload [$];
    payload = {};
    payload.push_back(viterbi_parameters(254, 1, 1));
    send_packet(header(1, 16'h0801, 1, 0), payload, 0);
  end
  expect_retire(17, 0, 0, 1, 1, 16'h0801);
  begin
    logic [127:0] payload [$];
    payload = {};
    payload.push_back(viterbi_parameters(250, 4, 1));
    send_packet(header(1, 16'h0802, 1, 0), payload, 0);
  end
  expect_retire(18, 0, 1, 1, 7, 16'h0802);
  send_block(4, 16'h0803, 51, 51, 0, 0);
  expect_retire(19, 1, 0, 4, 0, 16'h0803);

  // SETTINGS CUT SHORT
  begin
    logic [127:0] payload [$];
    payload = {};
    payload.push_back(viterbi_parameters(30, 2, 0));
    send_packet(header(1, 16'h0901, 3, 0), payload, 1);
  end
  expect_retire(20, 0, 0, 1, 2, 16'h0901);
  if (viterbi_length_0 != 254) begin
    $display("BENCH FAIL: committed bank changed by a dropped packet");
    errors++;
  end

  repeat (20) @(posedge clk);
  $display("cycles %0d, retired %0d, blocks %0d, loads %0d", cycle, retired.size(), blocks.size(), loads.size());
  if (retired.size() != 21)
    errors++;
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL: %0d errors", errors);
  $finish;
end

initial begin
  #2000000;
  $display("BENCH FAIL: watchdog");
  $finish;
end

endmodule
