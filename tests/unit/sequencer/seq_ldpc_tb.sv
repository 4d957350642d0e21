// LDPC issue unit against a timing model of the bank and clusters: loop, hazard, record and return-port rules.
module seq_ldpc_tb;

logic clk = 0;
logic rst_n = 0;
always #5 clk = ~clk;

logic [11:0] now = 0;
logic        start_valid = 0;
logic        start_slot = 0;
logic        start_bank = 0;
logic [8:0]  start_base = 0;
logic [6:0]  start_rows = 0;
logic [9:0]  start_edges = 0;
logic [5:0]  start_max_iterations = 0;
logic [2:0]  start_offset = 0;
logic        start_early_stop = 0;
logic [6:0]  start_output_columns = 0;
logic [1:0]  active, decoded, parity;
logic [5:0]  iterations_0, iterations_1;
logic        unload_start = 0;
logic        unload_slot = 0;
logic        unload_issue;
logic [1:0]  unload_words;
logic        unload_done;
logic        stat_row_valid = 0;
logic        load_blocked = 0;
logic        stat_row_pass = 0;
logic        post_valid;
logic [1:0]  post_read;
logic [7:0]  post_row_0, post_row_1;
logic        post_first_group;
logic [5:0]  post_rotation_0, post_rotation_1;
logic [1:0]  post_target;
logic        post_write_back;
logic [11:0] post_side_0, post_side_1;
logic [2:0]  check_op;
logic [7:0]  check_address;
logic [2:0]  check_side;
logic        schedule_read;
logic [7:0]  schedule_address;
logic [63:0] schedule_data;

seq_ldpc u_dut (
  .clk (clk), .rst_n (rst_n), .now (now),
  .start_valid (start_valid), .start_slot (start_slot), .start_bank (start_bank), .start_base (start_base),
  .start_rows (start_rows), .start_edges (start_edges), .start_max_iterations (start_max_iterations),
  .start_offset (start_offset), .start_early_stop (start_early_stop), .start_output_columns (start_output_columns),
  .active (active), .decoded (decoded), .iterations_0 (iterations_0), .iterations_1 (iterations_1), .parity (parity),
  .unload_start (unload_start), .unload_slot (unload_slot), .unload_allowed (1'b1),
  .unload_issue (unload_issue), .unload_words (unload_words), .unload_done (unload_done),
  .load_blocked (load_blocked), .stat_row_valid (stat_row_valid), .stat_row_pass (stat_row_pass),
  .post_valid (post_valid), .post_read (post_read), .post_row_0 (post_row_0), .post_row_1 (post_row_1),
  .post_first_group (post_first_group), .post_rotation_0 (post_rotation_0), .post_rotation_1 (post_rotation_1),
  .post_target (post_target), .post_write_back (post_write_back), .post_side_0 (post_side_0), .post_side_1 (post_side_1),
  .check_op (check_op), .check_address (check_address), .check_side (check_side),
  .schedule_read (schedule_read), .schedule_address (schedule_address), .schedule_data (schedule_data)
);

// SCHEDULE RAM
logic [63:0] schedule [0:255];
logic [63:0] schedule_q;
always @(posedge clk)
  if (schedule_read)
    schedule_q <= schedule[schedule_address];
assign schedule_data = schedule_q;

int cycle = 0;
always @(posedge clk) begin
  cycle <= cycle + 1;
  now <= rst_n ? now + 12'd1 : 12'd1;
end

int errors = 0;
task automatic fail(input string text);
  $display("BENCH FAIL: cycle %0d: %s", cycle, text);
  errors++;
endtask

// CODES
// Rows are made of distinct columns ordered so that the groups alternate where they can.
int code_columns [2];
int code_rows [2];
int code_degree [2][$];
int code_column [2][$];                 // all edges in schedule order
int code_edges [2];

task automatic make_code(input int bank, input int columns, input int rows, input int min_degree, input int max_degree);
  int pool [$];
  int evens [$];
  int odds [$];
  int picked [$];
  int d;
  int entry;
  code_columns[bank] = columns;
  code_rows[bank] = rows;
  code_degree[bank] = {};
  code_column[bank] = {};
  for (int r = 0; r < rows; r++) begin
    d = min_degree + ($urandom % (max_degree - min_degree + 1));
    pool = {};
    for (int c = 0; c < columns; c++)
      pool.push_back(c);
    pool.shuffle();
    evens = {};
    odds = {};
    for (int i = 0; i < d; i++)
      if (pool[i] % 2 == 0) evens.push_back(pool[i]); else odds.push_back(pool[i]);
    while (evens.size() > odds.size() + 1) begin
      void'(evens.pop_back());
      for (int c = 1; c < columns; c += 2)
        if (!(c inside {odds}) && !(c inside {evens})) begin odds.push_back(c); break; end
    end
    while (odds.size() > evens.size() + 1) begin
      void'(odds.pop_back());
      for (int c = 0; c < columns; c += 2)
        if (!(c inside {odds}) && !(c inside {evens})) begin evens.push_back(c); break; end
    end
    picked = {};
    while (evens.size() > 0 || odds.size() > 0) begin
      if (evens.size() >= odds.size() && evens.size() > 0) picked.push_back(evens.pop_front());
      if (odds.size() > 0) picked.push_back(odds.pop_front());
    end
    code_degree[bank].push_back(picked.size());
    foreach (picked[i])
      code_column[bank].push_back(picked[i]);
  end
  code_edges[bank] = code_column[bank].size();
  entry = 0;
  for (int i = 0; i < 128; i++)
    schedule[128 * bank + i] = 0;
  begin
    int e;
    int row;
    int position;
    e = 0;
    for (int r = 0; r < rows; r++)
      for (int k = 0; k < code_degree[bank][r]; k++) begin
        logic [15:0] word;
        int c;
        c = code_column[bank][e];
        word = {1'b0, c[0], k == code_degree[bank][r] - 1, 6'(c * 3 + r), 7'(c)};
        schedule[128 * bank + e / 4][16 * (e % 4) +: 16] = word;
        e++;
      end
  end
endtask

// A code whose consecutive rows share no column, so that two codewords stream back to back.
task automatic make_disjoint_code(input int bank, input int rows);
  int e;
  code_columns[bank] = 16;
  code_rows[bank] = rows;
  code_degree[bank] = {};
  code_column[bank] = {};
  for (int i = 0; i < 128; i++)
    schedule[128 * bank + i] = 0;
  e = 0;
  for (int r = 0; r < rows; r++) begin
    code_degree[bank].push_back(8);
    for (int k = 0; k < 8; k++) begin
      int c;
      c = 8 * (r % 2) + k;
      code_column[bank].push_back(c);
      schedule[128 * bank + e / 4][16 * (e % 4) +: 16] = {1'b0, c[0], k == 7, 6'(k), 7'(c)};
      e++;
    end
  end
  code_edges[bank] = e;
endtask

// TIMING MODEL
// Posterior words by address: the edge of the last write that the loop has scheduled.
int word_write_edge [512];
int group_write [2][int];               // write edges that carry a write-back, per group
int load_gaps = 0;
int load_delayed = 0;
int record_write_edges [$];
int check_edges [$];

int row_start_edge [$];
int row_slots_list [$];
int row_slot_of [$];
int row_bytes [$];
int row_records_seen [$];
int open_row_reads;
int open_records;
int blocked_at_start;
int open_hazard_term;
int open_hazard_term_next;
int later_starts = 0;
int last_record_edge = 0;
int open_record_edge;
int hazard_waits = 0;
int open_row_start;
int open_row_slot;
int open_words [$];
int open_read_edges [$];
int rows_seen = 0;
int last_row_start = -1000;
int last_row_slots = 0;
int records_since_row = 0;
int codeword_rows_issued [2];
int pass_after [2];
int stat_queue_edge [$];
int stat_queue_slot [$];
int stat_queue_iteration [$];
int rows_per_iteration [2];
int issued_in_slot [2];
int base_of [2];
int unload_reads = 0;
int last_write_of_slot [2];
int max_loop = 0;
int degree_of_row [$];

always @(posedge clk) begin
  int edge_r;
  edge_r = cycle + 2;

  // check store commands
  if (check_op != 0) begin
    foreach (record_write_edges[i])
      if (record_write_edges[i] == edge_r && check_op == 1)
        fail($sformatf("record read at %0d meets a record write", edge_r));
    records_since_row++;
    last_record_edge = edge_r;
  end

  if (post_valid && post_target == 0) begin
    int words [$];
    words = {};
    if (post_read[0]) words.push_back({post_row_0, 1'b0});
    if (post_read[1]) words.push_back({post_row_1, 1'b1});
    foreach (words[i])
      if (word_write_edge[words[i]] >= edge_r)
        fail($sformatf("read of word %0d at %0d before its write at %0d", words[i], edge_r, word_write_edge[words[i]]));
    if (now[0] != 1'b0)
      fail("posterior read on an odd edge");
    if (post_side_0[1]) begin
      if (open_row_reads != 0)
        fail("row starts while another streams");
      blocked_at_start = load_blocked;
      open_row_start = edge_r;
      open_row_slot = post_side_0[3];
      open_words = {};
      open_read_edges = {};
      // rules 1 and 2 against the previous row
      if (rows_seen > 0) begin
        if (edge_r < last_row_start + last_row_slots)
          fail("rule 1: input slots overlap");
      end
      open_records = records_since_row;
      open_record_edge = last_record_edge;
      open_hazard_term = -1000;
      open_hazard_term_next = -1000;
      records_since_row = 0;
    end else if (open_row_reads == 0) begin
      fail("read without a row start");
    end
    // earliest row start that lets this read see its words' writes
    foreach (words[i])
      if (word_write_edge[words[i]] + 1 - (edge_r - open_row_start) > open_hazard_term)
        open_hazard_term = word_write_edge[words[i]] + 1 - (edge_r - open_row_start);
    open_row_reads++;
    foreach (words[i]) begin
      open_words.push_back(words[i]);
      open_read_edges.push_back(edge_r);
    end
    if (post_side_1[2]) begin
      int slots;
      slots = 2 * open_row_reads;
      if (rows_seen > 0 && open_row_start + slots < last_row_start + 2 * last_row_slots)
        fail("rule 2: results would wait for the return port");
      foreach (open_words[i]) begin
        int w;
        w = open_read_edges[i] + slots + 9;
        group_write[open_words[i] % 2][w] = 1;
        word_write_edge[open_words[i]] = w;
        if (w - open_read_edges[i] > max_loop) max_loop = w - open_read_edges[i];
        if (w > last_write_of_slot[open_row_slot]) last_write_of_slot[open_row_slot] = w;
      end
      begin
        int d;
        int bytes;
        d = open_words.size();
        bytes = (d + 23) / 8;
        if (slots > d + 3)
          fail("row slots break the loop limit");
        for (int j = 0; j < bytes; j++)
          record_write_edges.push_back(open_row_start + slots + 7 + j);
        if (open_records != bytes)
          fail($sformatf("row of degree %0d had %0d record bytes, expected %0d", d, open_records, bytes));
        degree_of_row.push_back(d);
      end
      begin
        int rule;
        int earliest;
        rule = 0;
        earliest = last_row_start + last_row_slots;
        if (last_row_start + 2 * last_row_slots - slots > earliest) begin
          earliest = last_row_start + 2 * last_row_slots - slots;
          rule = 2;
        end
        if (open_hazard_term > earliest) begin
          earliest = open_hazard_term;
          rule = 3;
        end
        if (open_record_edge + 1 > earliest) begin
          earliest = open_record_edge + 1;
          rule = 4;
        end
        if ((earliest - open_row_start) % 2 != 0) earliest++;
        if (rows_seen > 0) begin
          if (open_row_start - earliest > 0 && blocked_at_start && open_row_start - earliest == 2) load_delayed++;
          else if (open_row_start - earliest > 0) later_starts++;
          if (open_row_start - earliest > 0 && later_starts < 12)
            $display("row %0d starts %0d cycles after rules 1 to 3 allow (binding rule %0d)", rows_seen,
                     open_row_start - earliest, rule);
          if (rule == 3) hazard_waits += earliest - last_row_start - last_row_slots;
        end
      end
      // rule 7: with loads waiting, some write edge before the first write-back has a free group
      if (blocked_at_start) begin
        int free;
        free = 0;
        for (int w = open_row_start - 1; w < open_row_start + slots + 9; w += 2)
          if (w > cycle - slots && (!group_write[0].exists(w) || !group_write[1].exists(w)))
            free = 1;
        if (!free)
          fail("row started with loads waiting and no free write edge ahead");
        load_gaps++;
      end
      if (rows_seen < 0)
        $display("row %0d slot %0d start %0d slots %0d degree %0d gap %0d", rows_seen, open_row_slot, open_row_start, slots,
                 open_words.size(), open_row_start - last_row_start - last_row_slots);
      stat_queue_edge.push_back(open_row_start + 2 * slots + 6);
      stat_queue_slot.push_back(open_row_slot);
      last_row_start = open_row_start;
      last_row_slots = slots;
      rows_seen++;
      issued_in_slot[open_row_slot]++;
      open_row_reads = 0;
    end
  end

  if (post_valid && post_target == 1) begin
    if (edge_r <= last_write_of_slot[unload_slot])
      fail("unload read before the last write");
    unload_reads++;
  end
end

// ROW RESULTS
// A row passes once its codeword has issued pass_after[slot] rows.
int results_given [2];
always @(posedge clk) begin
  stat_row_valid <= 0;
  if (stat_queue_edge.size() > 0 && stat_queue_edge[0] == cycle + 1) begin
    int s;
    s = stat_queue_slot[0];
    void'(stat_queue_edge.pop_front());
    void'(stat_queue_slot.pop_front());
    results_given[s]++;
    stat_row_valid <= 1;
    stat_row_pass <= results_given[s] > pass_after[s];
  end
end

task automatic start_codeword(input int slot, input int bank, input int base, input int iterations, input logic early, input int pass_rows);
  start_valid <= 1;
  start_slot <= slot;
  start_bank <= bank;
  start_base <= base;
  start_rows <= code_rows[bank];
  start_edges <= code_edges[bank];
  start_max_iterations <= iterations;
  start_offset <= 3;
  start_early_stop <= early;
  start_output_columns <= code_columns[bank];
  pass_after[slot] = pass_rows;
  results_given[slot] = 0;
  issued_in_slot[slot] = 0;
  base_of[slot] = base;
  @(posedge clk);
  start_valid <= 0;
endtask

task automatic unload(input int slot);
  int guard;
  guard = 0;
  while (!decoded[slot] && guard < 100000) begin
    @(posedge clk);
    guard++;
  end
  if (!decoded[slot])
    fail($sformatf("slot %0d never decoded", slot));
  unload_slot <= slot;
  unload_start <= 1;
  @(posedge clk);
  unload_start <= 0;
  while (!unload_done && guard < 100000) begin
    @(posedge clk);
    guard++;
  end
  @(posedge clk);
endtask

// LOOK-AHEAD REGISTERS
// The issue unit keeps registered copies of values that it would otherwise form in the cycle of use. Each
// copy is checked against the value it stands for in every cycle in which it is used.
function automatic logic later_or_equal(input logic [11:0] a, input logic [11:0] b);
  logic [11:0] d;
  d = a - b;
  return ~d[11];
endfunction

int lookahead_checks = 0;
logic [329:0] started_reads;
logic         copy_due = 0;

task automatic check_lag(input int s, input int g, input logic [11:0] start, input logic live);
  logic [1:0] index;
  index = u_dut.prepare_sequence[s][1:0] - 2'(g + 1);
  if (start !== u_dut.history_start[s][index] || live !== (u_dut.history_count[s] > 3'(g)))
    fail($sformatf("lag %0d of slot %0d stale when its terms are used", g, s));
endtask

always @(posedge clk) begin
  if (rst_n) begin
    // the starting row's fields, registered ahead of the start
    if (u_dut.row_start) begin
      int c;
      logic [4:0] slots;
      logic [2:0] bytes;
      c = u_dut.candidate_issue;
      slots = {u_dut.prepare_count[c], 1'b0};
      bytes = 3'((u_dut.prepare_degree[c] + 23) >> 3);
      if (u_dut.candidate_term !== u_dut.candidate_slot || u_dut.candidate_record !== u_dut.candidate_slot ||
          u_dut.candidate_reads !== u_dut.candidate_slot || c !== u_dut.candidate_slot)
        fail("candidate copies differ");
      if (u_dut.row_count !== u_dut.prepare_count[c] || u_dut.row_slots !== slots || u_dut.row_bytes !== bytes ||
          u_dut.row_index !== u_dut.prepare_sequence[c][1:0] || u_dut.row_iteration !== u_dut.prepare_iteration[c] ||
          u_dut.row_last !== u_dut.prepare_last[c] || u_dut.row_offset !== u_dut.offset[c])
        fail("registered row fields differ from the starting row");
      for (int w = 0; w < 11; w++)
        if (u_dut.row_groups[w] !== u_dut.prepare_reads[330 * c + 30 * w + 29] ||
            u_dut.row_pairs[w] !== u_dut.prepare_reads[330 * c + 30 * w + 14])
          fail("registered read groups differ from the starting row");
      if (u_dut.row_post_span !== 6'(2 * slots + 9) || u_dut.row_record_span !== 6'(slots + bytes + 7) ||
          u_dut.row_finish_span !== ((2 * slots + 8 > slots + bytes + 7) ? 6'(2 * slots + 8) : 6'(slots + bytes + 7)) ||
          u_dut.row_span !== ((slots > bytes) ? slots : 5'(bytes)) ||
          u_dut.row_limit_span !== 6'(slots + ((slots > bytes) ? slots : bytes)))
        fail("registered spans differ from the starting row");
      started_reads = u_dut.prepare_reads[330 * c +: 330];
      lookahead_checks++;
    end
    // the row's reads are copied from its slot's store a cycle after the start
    if (copy_due && u_dut.slot_reads !== started_reads)
      fail("the slot's store changed before the row's reads were copied");
    copy_due = u_dut.row_start;
    // record conditions, when a record read may go out
    if (u_dut.c_ready && !u_dut.record_done) begin
      int c;
      logic [1:0] same;
      logic allowed;
      c = u_dut.candidate_record;
      same = u_dut.prepare_sequence[c][1:0] - u_dut.rows[c][1:0];
      allowed = (u_dut.rows[c] > 4) || ({1'b0, u_dut.history_count[c]} < {1'b0, u_dut.rows[c][2:0]}) ||
                later_or_equal(u_dut.read_edge, u_dut.history_record_end[c][same]);
      if (u_dut.slot_record_allowed[c] !== allowed)
        fail("registered record condition differs");
      lookahead_checks++;
    end
    // the hazard terms' row starts, when the terms are used
    if (u_dut.c_terms_ready) begin
      if (u_dut.candidate_term == 0) begin
        check_lag(0, 0, u_dut.g_terms[0].g_lag[0].lag_start, u_dut.g_terms[0].g_lag[0].lag_live);
        check_lag(0, 1, u_dut.g_terms[0].g_lag[1].lag_start, u_dut.g_terms[0].g_lag[1].lag_live);
        check_lag(0, 2, u_dut.g_terms[0].g_lag[2].lag_start, u_dut.g_terms[0].g_lag[2].lag_live);
        check_lag(0, 3, u_dut.g_terms[0].g_lag[3].lag_start, u_dut.g_terms[0].g_lag[3].lag_live);
      end else begin
        check_lag(1, 0, u_dut.g_terms[1].g_lag[0].lag_start, u_dut.g_terms[1].g_lag[0].lag_live);
        check_lag(1, 1, u_dut.g_terms[1].g_lag[1].lag_start, u_dut.g_terms[1].g_lag[1].lag_live);
        check_lag(1, 2, u_dut.g_terms[1].g_lag[2].lag_start, u_dut.g_terms[1].g_lag[2].lag_live);
        check_lag(1, 3, u_dut.g_terms[1].g_lag[3].lag_start, u_dut.g_terms[1].g_lag[3].lag_live);
      end
      lookahead_checks++;
    end
    // the last write of a finishing slot
    for (int h = 0; h < 2; h++)
      if (u_dut.finishing[h] && u_dut.writes_done[h] !== later_or_equal(now, u_dut.last_finish[h] - 12'd1))
        fail($sformatf("registered write-done of slot %0d differs", h));
  end
end

int first_cycle;
int edges_done;

initial begin
  for (int i = 0; i < 512; i++) word_write_edge[i] = -1;
  repeat (3) @(posedge clk);
  rst_n <= 1;
  @(posedge clk);

  // TWO SLOTS, SAME CODE, FIXED ITERATIONS
  make_code(0, 12, 6, 6, 8);
  first_cycle = cycle;
  start_codeword(0, 0, 0, 3, 0, 1 << 30);
  start_codeword(1, 0, 64, 3, 0, 1 << 30);
  unload(0);
  unload(1);
  if (iterations_0 != 3 || iterations_1 != 3)
    fail($sformatf("iterations %0d %0d, expected 3", iterations_0, iterations_1));
  if (issued_in_slot[0] != 18 || issued_in_slot[1] != 18)
    fail($sformatf("rows issued %0d %0d", issued_in_slot[0], issued_in_slot[1]));
  edges_done = 0;
  foreach (code_degree[0][r]) edges_done += code_degree[0][r];
  $display("two slots: %0d edges a codeword in %0d cycles (%0.2f edges a cycle)", edges_done * 6, cycle - first_cycle,
           real'(edges_done * 6) / (cycle - first_cycle));

  // EARLY STOP AFTER THE SECOND ITERATION, THE OTHER SLOT RUNS A SECOND CODE
  make_code(1, 20, 5, 4, 10);
  start_codeword(0, 0, 128, 8, 1, 6);
  start_codeword(1, 1, 200, 4, 1, 1 << 30);
  unload(0);
  if (iterations_0 != 2 || parity[0] != 1)
    fail($sformatf("early stop after %0d iterations, parity %0d", iterations_0, parity[0]));
  unload(1);
  if (iterations_1 != 4 || parity[1] != 0)
    fail($sformatf("slot 1 ran %0d iterations", iterations_1));

  // TWO SLOTS WITH LOAD BEATS WAITING ALL THE TIME (RULE 7)
  make_disjoint_code(1, 4);
  load_blocked <= 1;
  start_codeword(0, 1, 128, 2, 0, 1 << 30);
  start_codeword(1, 1, 256, 2, 0, 1 << 30);
  unload(0);
  unload(1);
  load_blocked <= 0;

  // ONE SLOT WITH SHORT ROWS THAT SHARE COLUMNS
  make_code(0, 6, 3, 3, 5);
  start_codeword(0, 0, 300, 5, 0, 1 << 30);
  unload(0);
  if (iterations_0 != 5)
    fail("one slot iterations");

  // TWO ROWS: RECORD READS WAIT FOR THE SAME ROW'S PREVIOUS WRITE
  make_code(1, 8, 2, 6, 7);
  start_codeword(1, 1, 400, 4, 0, 1 << 30);
  unload(1);

  $display("rows %0d, unload reads %0d, longest loop %0d, rows later than rules 1-4: %0d, hazard wait cycles %0d, rows started with loads waiting %0d (%0d moved by 2)",
           rows_seen, unload_reads, max_loop, later_starts, hazard_waits, load_gaps, load_delayed);
  $display("look-ahead register checks: %0d", lookahead_checks);
  if (lookahead_checks < 100)
    fail("too few look-ahead register checks");
  if (load_delayed == 0)
    fail("no row was delayed for waiting load beats");
  if (unload_reads != 6 + 6 + 6 + 10 + 8 + 8 + 3 + 4)
    fail($sformatf("unload reads %0d", unload_reads));
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL: %0d errors", errors);
  $finish;
end

initial begin
  #5000000;
  $display("BENCH FAIL: watchdog");
  $finish;
end

endmodule
