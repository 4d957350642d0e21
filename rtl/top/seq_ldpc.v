// LDPC row issue: row-start rule, record reads, read commands, iteration results and unload reads.
module seq_ldpc (
  input  wire          clk,
  input  wire          rst_n,
  input  wire [11:0]   now,                   // cycle count, even in cycles that issue posterior reads

  // CODEWORD START
  input  wire          start_valid,
  input  wire          start_slot,
  input  wire          start_bank,
  input  wire [8:0]    start_base,
  input  wire [6:0]    start_rows,
  input  wire [9:0]    start_edges,
  input  wire [5:0]    start_max_iterations,
  input  wire [2:0]    start_offset,
  input  wire          start_early_stop,
  input  wire [6:0]    start_output_columns,

  // SLOT STATE
  output reg  [1:0]    active,
  output reg  [1:0]    decoded,
  output wire [5:0]    iterations_0,
  output wire [5:0]    iterations_1,
  output wire [1:0]    parity,

  // UNLOAD
  input  wire          unload_start,
  input  wire          unload_slot,
  input  wire          unload_allowed,        // the packer has room for two more beats
  output reg           unload_issue,          // an unload read went out at the last edge
  output reg  [1:0]    unload_words,          // its words
  output reg           unload_done,

  // LOAD QUEUE
  input  wire          load_blocked,          // the decoder holds a load beat and has no credit

  // ROW RESULTS
  input  wire          stat_row_valid,
  input  wire          stat_row_pass,

  // POSTERIOR COMMAND
  output wire          post_valid,
  output wire [1:0]    post_read,
  output wire [7:0]    post_row_0,
  output wire [7:0]    post_row_1,
  output wire          post_first_group,
  output wire [5:0]    post_rotation_0,
  output wire [5:0]    post_rotation_1,
  output wire [1:0]    post_target,
  output wire          post_write_back,
  output wire [11:0]   post_side_0,
  output wire [11:0]   post_side_1,

  // CHECK STORE COMMAND
  output wire [2:0]    check_op,
  output wire [7:0]    check_address,
  output wire [2:0]    check_side,

  // SCHEDULE RAM
  output wire          schedule_read,
  output wire [7:0]    schedule_address,
  input  wire [63:0]   schedule_data
);

// SLOT SETTINGS
reg  [1:0]   bank;
reg  [7:0]   base_row [0:1];
reg  [6:0]   rows [0:1];
reg  [9:0]   edges [0:1];
reg  [5:0]   max_iterations [0:1];
reg  [2:0]   offset [0:1];
reg  [1:0]   early_stop;
reg  [6:0]   output_columns [0:1];

wire [1:0]   start;

assign start = {start_valid & start_slot, start_valid & ~start_slot};

always @(posedge clk) begin
  if (!rst_n) begin
    bank <= 2'b00;
    early_stop <= 2'b00;
  end else if (start_valid) begin
    bank[start_slot] <= start_bank;
    early_stop[start_slot] <= start_early_stop;
  end
end

always @(posedge clk) begin
  if (start_valid) begin
    base_row[start_slot] <= start_base[8:1];
    rows[start_slot] <= start_rows;
    edges[start_slot] <= start_edges;
    max_iterations[start_slot] <= start_max_iterations;
    offset[start_slot] <= start_offset;
    output_columns[start_slot] <= start_output_columns;
  end
end

// ROW PREPARATION
wire [1:0]   prepare_ready;
wire [1:0]   prepare_terms_ready;
wire [659:0] prepare_reads;
wire [3:0]   prepare_count [0:1];
wire [4:0]   prepare_degree [0:1];
wire [7:0]   prepare_record [0:1];
wire [23:0]  prepare_delta [0:1];
wire [7:0]   prepare_sequence [0:1];
wire [5:0]   prepare_iteration [0:1];
wire [1:0]   prepare_first;
wire [1:0]   prepare_last;
wire [1:0]   prepare_take;

seq_ldpc_prepare u_prepare (
  .clk                    (clk),
  .rst_n                  (rst_n),
  .start                  (start),
  .active                 (active),
  .bank                   (bank),
  .base_row               ({base_row[1], base_row[0]}),
  .edges                  ({edges[1], edges[0]}),
  .rows                   ({rows[1], rows[0]}),
  .max_iterations         ({max_iterations[1], max_iterations[0]}),
  .take                   (prepare_take),
  .ready                  (prepare_ready),
  .terms_ready            (prepare_terms_ready),
  .row_reads              (prepare_reads),
  .row_read_count_0       (prepare_count[0]),
  .row_read_count_1       (prepare_count[1]),
  .row_degree_0           (prepare_degree[0]),
  .row_degree_1           (prepare_degree[1]),
  .row_record_0           (prepare_record[0]),
  .row_record_1           (prepare_record[1]),
  .row_delta_0            (prepare_delta[0]),
  .row_delta_1            (prepare_delta[1]),
  .row_sequence_0         (prepare_sequence[0]),
  .row_sequence_1         (prepare_sequence[1]),
  .row_iteration_0        (prepare_iteration[0]),
  .row_iteration_1        (prepare_iteration[1]),
  .row_first_of_iteration (prepare_first),
  .row_last_of_iteration  (prepare_last),
  .schedule_read          (schedule_read),
  .schedule_address       (schedule_address),
  .schedule_data          (schedule_data)
);

// TIME COMPARISON
// Times are 12-bit cycle counts. A time ahead by less than 2048 counts as later.
function automatic later_or_equal;
  input [11:0] a;
  input [11:0] b;
  reg   [11:0] difference;
  begin
    difference = a - b;
    later_or_equal = ~difference[11];
  end
endfunction

function automatic [11:0] latest;
  input [11:0] a;
  input [11:0] b;
  begin
    latest = later_or_equal(a, b) ? a : b;
  end
endfunction

// Edges two and three cycles ahead of now, kept as counters beside it (now restarts at 1).
wire         read_turn;
reg  [11:0]  read_edge;
reg  [11:0]  read_edge_next;

assign read_turn = ~now[0];

always @(posedge clk) begin
  if (!rst_n) begin
    read_edge <= 12'd3;
    read_edge_next <= 12'd4;
  end else begin
    read_edge <= read_edge + 12'd1;
    read_edge_next <= read_edge_next + 12'd1;
  end
end

// ROW HISTORY OF EACH SLOT
// Start and end edges of the last four rows issued, by sequence number mod 4. The end edges are formed
// at the row's start, so that the rules only compare.
reg  [11:0]  history_start [0:1][0:3];
reg  [11:0]  history_record_end [0:1][0:3];   // first edge after the row's last record write
reg  [11:0]  history_finish [0:1][0:3];       // first edge after the last posterior or record write
reg  [2:0]   history_count [0:1];
reg  [11:0]  fallback [0:1];               // first edge after the writes of rows that left the window
reg  [1:0]   fallback_valid;
reg  [11:0]  last_finish [0:1];           // last posterior write edge of the slot's rows, plus two
reg  [1:0]   writes_done;                 // now is past the slot's last posterior write

// ISSUE STATE
reg          streaming;
reg          stream_slot;
reg  [3:0]   stream_read;
reg  [3:0]   stream_count;
reg  [329:0] stream_reads;
reg  [2:0]   stream_offset;
reg          stream_last_row;
reg  [11:0]  previous_end;                // R_prev + D_prev
reg  [11:0]  previous_limit;              // R_prev + D_prev + the larger of D_prev and bytes_prev
reg  [4:0]   previous_span;               // the larger of D_prev and bytes_prev
reg          previous_valid;
reg          previous_slot;

// ITERATION TRACKING
reg  [5:0]   issue_iteration [0:1];       // iteration of the slot's next row to issue
reg  [6:0]   issue_row [0:1];
reg  [5:0]   complete [0:1];              // iterations whose results are in
reg  [1:0]   pass_sum;
reg  [1:0]   last_pass;
reg  [1:0]   finishing;                   // results say stop; waiting for the last writes

// SLOT SELECTION
// The candidate slot is kept in several equal registers, each driving one group of selects, because one
// register would fan out to every field of both slots.
wire [1:0]   has_rows;
wire [1:0]   waiting;
wire [1:0]   eligible;
wire [1:0]   last_row;
wire [1:0]   same_eligible_slot;
reg          candidate_valid;
reg          candidate_slot;              // selection and the preparation's take
reg          candidate_term;              // hazard terms and the start condition
reg          candidate_record;            // record reads
reg          candidate_issue;             // state written at the row start
reg          candidate_reads;             // the row's reads
wire         select_now;
wire         select_slot;

genvar s;
generate
  for (s = 0; s < 2; s = s + 1) begin : g_eligible
    assign has_rows[s] = active[s] & ~decoded[s] & ~finishing[s] & (issue_iteration[s] <= max_iterations[s]);
    assign waiting[s] = early_stop[s] & (issue_row[s] == 7'd0) & (issue_iteration[s] != 6'd1) & (complete[s] != issue_iteration[s] - 6'd1);
    assign eligible[s] = has_rows[s] & ~waiting[s];
    assign last_row[s] = issue_row[s] == rows[s] - 7'd1;
    assign same_eligible_slot[s] = ~(last_row[s] & (issue_iteration[s] == max_iterations[s])) & ~(early_stop[s] & last_row[s]);
  end
endgenerate

// The next row comes from the other codeword than the previous row, unless that one cannot go.
wire         other_slot;
wire         row_start;

assign other_slot = ~previous_slot;
assign select_now = ~candidate_valid & (eligible != 2'b00);
assign select_slot = ~previous_valid ? ~eligible[0] :
                     eligible[other_slot] ? other_slot : previous_slot;

// PREPARED ROW OF EACH SLOT
wire [2:0]   slot_bytes [0:1];
wire [4:0]   slot_slots [0:1];

generate
  for (s = 0; s < 2; s = s + 1) begin : g_sizes
    wire [5:0] degree_wide;
    assign degree_wide = {1'b0, prepare_degree[s]} + 6'd23;
    assign slot_bytes[s] = degree_wide[5:3];
    assign slot_slots[s] = {prepare_count[s], 1'b0};
  end
endgenerate

// CANDIDATE ROW AT ITS START
// Registered copies of the candidate's row. A row starts at least three cycles after its candidate was
// chosen and four after its row was stored, so these copies, one or two registers behind, always hold
// the starting row.
reg  [3:0]   row_count;
reg  [4:0]   row_slots;
reg  [2:0]   row_bytes;
reg  [1:0]   row_index;
reg  [5:0]   row_iteration;
reg          row_last;
reg  [2:0]   row_offset;
reg  [10:0]  row_groups;                  // group of each read's first word
reg  [10:0]  row_pairs;                   // each read has a second word
reg  [5:0]   row_post_span;               // two past the last posterior write, after the start
reg  [5:0]   row_finish_span;             // first edge after the last posterior or record write
reg  [4:0]   row_span;                    // the larger of D and the record bytes
reg  [5:0]   row_limit_span;              // D and row_span
reg  [5:0]   row_record_span;             // first edge after the last record write, after the start
integer w;

always @(posedge clk) begin
  row_count <= prepare_count[candidate_issue];
  row_slots <= slot_slots[candidate_issue];
  row_bytes <= slot_bytes[candidate_issue];
  row_index <= prepare_sequence[candidate_issue][1:0];
  row_iteration <= prepare_iteration[candidate_issue];
  row_last <= prepare_last[candidate_issue];
  row_offset <= offset[candidate_issue];
  for (w = 0; w < 11; w = w + 1) begin
    row_groups[w] <= prepare_reads[330 * candidate_issue + 30 * w + 29];
    row_pairs[w] <= prepare_reads[330 * candidate_issue + 30 * w + 14];
  end
  row_post_span <= {slot_slots[candidate_issue], 1'b0} + 6'd9;
  row_record_span <= {1'b0, slot_slots[candidate_issue]} + {3'd0, slot_bytes[candidate_issue]} + 6'd7;
  row_finish_span <= ({slot_slots[candidate_issue], 1'b0} + 6'd1 > {1'b0, slot_slots[candidate_issue]} + {3'd0, slot_bytes[candidate_issue]}) ?
                     {slot_slots[candidate_issue], 1'b0} + 6'd8 :
                     {1'b0, slot_slots[candidate_issue]} + {3'd0, slot_bytes[candidate_issue]} + 6'd7;
  row_span <= (slot_slots[candidate_issue] > {2'd0, slot_bytes[candidate_issue]}) ?
              slot_slots[candidate_issue] : {2'd0, slot_bytes[candidate_issue]};
  row_limit_span <= {1'b0, slot_slots[candidate_issue]} +
                    ((slot_slots[candidate_issue] > {2'd0, slot_bytes[candidate_issue]}) ?
                     {1'b0, slot_slots[candidate_issue]} : {3'd0, slot_bytes[candidate_issue]});
end

// HAZARD TERMS
// Stage A registers the terms, already paired, and stage B their maximum. Each slot forms its own terms
// and the candidate picks one set at the stage A registers.
reg  [11:0]  term_previous;
reg  [11:0]  term_early;
reg  [11:0]  term_late;
reg          terms_valid;
reg  [11:0]  earliest;
reg          earliest_valid;
wire [11:0]  slot_previous [0:1];
wire [11:0]  slot_early [0:1];
wire [11:0]  slot_late [0:1];
wire         c_terms_ready;

assign c_terms_ready = candidate_valid & prepare_terms_ready[candidate_term];

always @(posedge clk) begin
  if (!rst_n) begin
    terms_valid <= 1'b0;
    earliest_valid <= 1'b0;
  end else begin
    terms_valid <= c_terms_ready & ~row_start;
    earliest_valid <= terms_valid & ~row_start;
  end
end

// Rules 1 and 2 together: the previous row's end, later by D_prev - D when this row is shorter, and later
// by bytes_prev - D when the previous row's record would still be leaving the clusters. Both sums are
// formed at the previous row's start.
genvar g;
generate
  for (s = 0; s < 2; s = s + 1) begin : g_terms
    wire [11:0] previous_term;
    wire [11:0] fallback_term;
    wire [11:0] lag_term [0:3];

    assign previous_term = ~previous_valid ? now :
                           (previous_span > slot_slots[s]) ? previous_limit - {7'd0, slot_slots[s]} : previous_end;
    assign fallback_term = fallback_valid[s] ? fallback[s] : now;
    assign slot_previous[s] = latest(previous_term, fallback_term);

    // The start of the row g + 1 back is picked a cycle ahead. Its inputs change only at the slot's own row
    // start or when its next row is stored, and the terms are first used a cycle after either.
    for (g = 0; g < 4; g = g + 1) begin : g_lag
      wire [1:0] lag_index;
      reg  [11:0] lag_start;
      reg         lag_live;
      assign lag_index = prepare_sequence[s][1:0] - (g[1:0] + 2'd1);
      always @(posedge clk) begin
        lag_start <= history_start[s][lag_index];
        lag_live <= {1'b0, history_count[s]} > g;
      end
      assign lag_term[g] = lag_live ? lag_start + {6'd0, prepare_delta[s][6 * g +: 6]} : now;
    end

    assign slot_early[s] = latest(lag_term[0], lag_term[1]);
    assign slot_late[s] = latest(lag_term[2], lag_term[3]);
  end
endgenerate

// The latest of the three, with the three comparisons side by side.
wire         previous_early;
wire         previous_late;
wire         late_early;

assign previous_early = later_or_equal(term_previous, term_early);
assign previous_late = later_or_equal(term_previous, term_late);
assign late_early = later_or_equal(term_early, term_late);

always @(posedge clk) begin
  term_previous <= slot_previous[candidate_term];
  term_early <= slot_early[candidate_term];
  term_late <= slot_late[candidate_term];
  earliest <= (late_early ? previous_early : previous_late) ? term_previous : (late_early ? term_early : term_late);
end

// RECORD READS
// Record bytes of the candidate go out one a cycle at check edges that carry no record write.
reg  [39:0]  write_busy;                 // bit i: check edge now + i takes a record write
reg  [2:0]   record_sent;
reg          record_done;
wire [1:0]   slot_record_allowed;
wire         record_now;
wire         c_ready;
wire [2:0]   c_bytes;

assign c_ready = candidate_valid & prepare_ready[candidate_record];
assign c_bytes = slot_bytes[candidate_record];

// A codeword of four rows or fewer reads a record only after its previous write. The slot's conditions
// are registered a cycle ahead: rows and the history change only at a start or a row start of the slot,
// and the slot's next row is never ready in the cycle after either.
generate
  for (s = 0; s < 2; s = s + 1) begin : g_record
    wire [1:0] same_row_index;
    reg        record_free;
    reg  [3:0] record_passed;              // by history entry: its record writes are done
    integer    i;
    always @(posedge clk) begin
      record_free <= (rows[s] > 7'd4) | ({1'b0, history_count[s]} < {1'b0, rows[s][2:0]});
      for (i = 0; i < 4; i = i + 1)
        record_passed[i] <= later_or_equal(read_edge_next, history_record_end[s][i]);
    end
    assign same_row_index = prepare_sequence[s][1:0] - rows[s][1:0];
    assign slot_record_allowed[s] = record_free | record_passed[same_row_index];
  end
endgenerate

assign record_now = c_ready & slot_record_allowed[candidate_record] & ~record_done & ~write_busy[2] & ~row_start;

always @(posedge clk) begin
  if (!rst_n) begin
    record_sent <= 3'd0;
    record_done <= 1'b0;
  end else if (row_start | select_now) begin
    record_sent <= 3'd0;
    record_done <= 1'b0;
  end else if (record_now) begin
    record_sent <= record_sent + 3'd1;
    if (record_sent + 3'd1 == c_bytes)
      record_done <= 1'b1;
  end
end

assign check_op = record_now ? ((prepare_iteration[candidate_record] == 6'd1) ? 3'd2 : 3'd1) : 3'd0;
assign check_address = prepare_record[candidate_record] + {5'd0, record_sent};
assign check_side = {1'b0, record_sent + 3'd1 == c_bytes, record_sent == 3'd0};

// UNLOAD READS
reg          unloading;
reg          unload_which;
reg  [6:0]   unload_column;
reg  [7:0]   unload_row;
reg          unload_pair;                 // the next read takes two columns
reg          unload_last;                 // the next read is the codeword's last
wire         unload_take;
wire [6:0]   unload_limit;
wire [6:0]   start_limit;

assign unload_limit = output_columns[unload_which];
assign start_limit = output_columns[unload_slot];
assign unload_take = unloading & read_turn & ~streaming & unload_allowed;

// The packer's credits take the read a cycle late. Unload reads go out on read edges only, so the count is
// whole again before the next one is decided.
always @(posedge clk) begin
  if (!rst_n) begin
    unload_issue <= 1'b0;
    unload_words <= 2'd0;
  end else begin
    unload_issue <= unload_take;
    unload_words <= unload_pair ? 2'd2 : 2'd1;
  end
end

always @(posedge clk) begin
  if (!rst_n) begin
    unloading <= 1'b0;
    unload_which <= 1'b0;
    unload_column <= 7'd0;
    unload_row <= 8'd0;
    unload_pair <= 1'b0;
    unload_last <= 1'b0;
    unload_done <= 1'b0;
  end else begin
    unload_done <= 1'b0;
    if (unload_start) begin
      unloading <= 1'b1;
      unload_which <= unload_slot;
      unload_column <= 7'd0;
      unload_row <= base_row[unload_slot];
      unload_pair <= start_limit > 7'd1;
      unload_last <= start_limit <= 7'd2;
    end else if (unload_take) begin
      unload_column <= unload_column + 7'd2;
      unload_row <= unload_row + 8'd1;
      unload_pair <= {1'b0, unload_column} + 8'd3 < {1'b0, unload_limit};
      unload_last <= {1'b0, unload_column} + 8'd4 >= {1'b0, unload_limit};
      if (unload_last) begin
        unloading <= 1'b0;
        unload_done <= 1'b1;
      end
    end
  end
end

// ROW START
wire [1:0]   results_ok;

generate
  for (s = 0; s < 2; s = s + 1) begin : g_results
    assign results_ok[s] = ~(early_stop[s] & prepare_first[s] & (prepare_iteration[s] != 6'd1)) |
                           (complete[s] == prepare_iteration[s] - 6'd1);
  end
endgenerate

// The candidate's own conditions are registered a cycle ahead. Record reads take at least three cycles after
// a candidate is chosen and its terms two, so the register never delays a start.
reg          start_ok;

always @(posedge clk) begin
  if (!rst_n)
    start_ok <= 1'b0;
  else
    start_ok <= c_terms_ready & earliest_valid & results_ok[candidate_term] & has_rows[candidate_term] &
                later_or_equal(read_edge_next, earliest) & ~row_start;
end

// RULE 7: LOAD GAP
// Write-back timeline of each group, bit i for the edge now + i. A candidate whose start would leave no
// write edge free in either group before its own first write-back, while load beats wait, starts two cycles
// later, which leaves one write edge free in both groups.
reg  [55:0]  write_back_0;
reg  [55:0]  write_back_1;
reg  [55:0]  row_back_0;                  // the candidate's write-backs, placed as at its start
reg  [55:0]  row_back_1;
reg  [55:0]  window;                      // write edges before the candidate's first write-back
reg          gap;
wire [55:0]  back_next_0;
wire [55:0]  back_next_1;
wire         free_next;

integer v;

always @(posedge clk) begin
  for (v = 0; v < 56; v = v + 1) begin
    row_back_0[v] <= 1'b0;
    row_back_1[v] <= 1'b0;
    window[v] <= (v >= 1) & (v <= row_slots + 9) & (v % 2 == 1);
  end
  for (v = 0; v < 11; v = v + 1) begin
    if (v < row_count) begin
      row_back_0[row_slots + 10 + 2 * v] <= ~row_groups[v] | row_pairs[v];
      row_back_1[row_slots + 10 + 2 * v] <= row_groups[v] | row_pairs[v];
    end
  end
end

assign back_next_0 = row_start ? (write_back_0 >> 1) | row_back_0 : write_back_0 >> 1;
assign back_next_1 = row_start ? (write_back_1 >> 1) | row_back_1 : write_back_1 >> 1;
assign free_next = |(window & ~(back_next_0 & back_next_1));

always @(posedge clk) begin
  if (!rst_n) begin
    write_back_0 <= 56'd0;
    write_back_1 <= 56'd0;
    gap <= 1'b0;
  end else begin
    write_back_0 <= back_next_0;
    write_back_1 <= back_next_1;
    gap <= load_blocked & ~free_next;
  end
end

assign row_start = start_ok & read_turn & ~streaming & ~unload_take & record_done & ~gap;
assign prepare_take = {row_start & candidate_slot, row_start & ~candidate_slot};

// At a row start the next candidate is chosen at once, with the starting slot's state after this row.
wire         same_eligible;
wire         next_exists;
wire         next_slot;
wire         next_valid;
wire         next_load;

assign same_eligible = same_eligible_slot[candidate_slot];
assign next_exists = eligible[~candidate_slot] | same_eligible;
assign next_slot = row_start ? (eligible[~candidate_slot] ? ~candidate_slot : candidate_slot) : select_slot;
assign next_valid = row_start ? next_exists : ~(candidate_valid & ~has_rows[candidate_slot]);
assign next_load = row_start | (candidate_valid & ~has_rows[candidate_slot]) | select_now;

always @(posedge clk) begin
  if (!rst_n) begin
    candidate_valid <= 1'b0;
    candidate_slot <= 1'b0;
    candidate_term <= 1'b0;
    candidate_record <= 1'b0;
    candidate_issue <= 1'b0;
    candidate_reads <= 1'b0;
  end else if (next_load) begin
    candidate_valid <= next_valid;
    if (row_start | select_now) begin
      candidate_slot <= next_slot;
      candidate_term <= next_slot;
      candidate_record <= next_slot;
      candidate_issue <= next_slot;
      candidate_reads <= next_slot;
    end
  end
end

// STREAMING
wire [29:0]  current_read;
wire [29:0]  start_read;
wire [329:0] stream_source;
wire [29:0]  command_read;
wire         command_first;
wire         command_last;
wire         command_slot;
wire [2:0]   command_offset;
wire         command_last_row;

assign start_read = candidate_reads ? prepare_reads[330 +: 30] : prepare_reads[0 +: 30];
// The read of the next read edge is taken from the row's store a cycle ahead. The row's reads are copied
// from the preparation's store a cycle after its start, from the slot that started, and in that cycle the
// next read comes from the store itself. The preparation rewrites that store three cycles after the start
// at the earliest.
reg  [29:0]  current_read_q;
reg          stream_copy;                 // the row started at the last edge
wire [329:0] slot_reads;

assign slot_reads = stream_slot ? prepare_reads[330 +: 330] : prepare_reads[0 +: 330];
assign stream_source = stream_copy ? slot_reads : stream_reads;

always @(posedge clk) begin
  current_read_q <= stream_source[30 * stream_read +: 30];
end

assign current_read = current_read_q;
assign command_read = row_start ? start_read : current_read;
assign command_first = row_start;
assign command_last = row_start ? (row_count == 4'd1) : (stream_read + 4'd1 == stream_count);
assign command_slot = row_start ? candidate_issue : stream_slot;
assign command_offset = row_start ? row_offset : stream_offset;
assign command_last_row = row_start ? row_last : stream_last_row;

always @(posedge clk) begin
  if (!rst_n) begin
    streaming <= 1'b0;
    stream_slot <= 1'b0;
    stream_read <= 4'd0;
    stream_count <= 4'd0;
    stream_offset <= 3'd0;
    stream_last_row <= 1'b0;
    previous_valid <= 1'b0;
    previous_slot <= 1'b0;
    previous_end <= 12'd0;
    previous_limit <= 12'd0;
    previous_span <= 5'd0;
  end else begin
    if (row_start) begin
      streaming <= row_count != 4'd1;
      stream_slot <= candidate_issue;
      stream_read <= 4'd1;
      stream_count <= row_count;
      stream_offset <= row_offset;
      stream_last_row <= row_last;
      previous_valid <= 1'b1;
      previous_slot <= candidate_issue;
      previous_end <= read_edge + {7'd0, row_slots};
      previous_limit <= read_edge + {6'd0, row_limit_span};
      previous_span <= row_span;
    end else if (streaming & read_turn) begin
      stream_read <= stream_read + 4'd1;
      if (stream_read + 4'd1 == stream_count)
        streaming <= 1'b0;
    end
    if (start_valid & (active == 2'b00))
      previous_valid <= 1'b0;
  end
end

always @(posedge clk) begin
  if (!rst_n)
    stream_copy <= 1'b0;
  else
    stream_copy <= row_start;
end

always @(posedge clk) begin
  if (stream_copy)
    stream_reads <= slot_reads;
end

// The first word of a read goes to its own group's address, the second to the other group's.
wire         word_first_group;
wire         word_second_valid;

assign word_first_group = command_read[29];
assign word_second_valid = command_read[14];

assign post_valid = row_start | (streaming & read_turn) | unload_take;
assign post_read = unload_take ? {unload_pair, 1'b1} :
                   {word_first_group | word_second_valid, ~word_first_group | word_second_valid};
assign post_row_0 = unload_take ? unload_row :
                    word_first_group ? command_read[13:6] : command_read[28:21];
assign post_row_1 = unload_take ? unload_row :
                    word_first_group ? command_read[28:21] : command_read[13:6];
assign post_first_group = unload_take ? 1'b0 : word_first_group;
assign post_rotation_0 = unload_take ? 6'd0 : (word_first_group ? command_read[5:0] : command_read[20:15]);
assign post_rotation_1 = unload_take ? 6'd0 : (word_first_group ? command_read[20:15] : command_read[5:0]);
assign post_target = unload_take ? 2'd1 : 2'd0;
assign post_write_back = ~unload_take;
assign post_side_0 = unload_take ? 12'd0 : {4'd0, command_last_row, command_offset, command_slot, 1'b0, command_first, 1'b1};
assign post_side_1 = unload_take ? 12'd0 : {4'd0, command_last_row, command_offset, command_slot, command_last, 1'b0, word_second_valid};

// HISTORY UPDATE AT ROW START
// The row that leaves the four-row window passes its last write edge to the slot's fallback term.
wire [11:0]  retiring_finish;
integer h;

assign retiring_finish = history_finish[candidate_issue][row_index];

always @(posedge clk) begin
  if (!rst_n) begin
    history_count[0] <= 3'd0;
    history_count[1] <= 3'd0;
    fallback_valid <= 2'b00;
  end else begin
    for (h = 0; h < 2; h = h + 1) begin
      if (start[h]) begin
        history_count[h] <= 3'd0;
        fallback_valid[h] <= 1'b0;
      end else if (row_start & (candidate_issue == h)) begin
        if (history_count[h] != 3'd4)
          history_count[h] <= history_count[h] + 3'd1;
        if (history_count[h] == 3'd4)
          fallback_valid[h] <= 1'b1;
      end else if (fallback_valid[h] & later_or_equal(now, fallback[h])) begin
        fallback_valid[h] <= 1'b0;
      end
    end
  end
end

always @(posedge clk) begin
  if (row_start) begin
    history_start[candidate_issue][row_index] <= read_edge;
    history_record_end[candidate_issue][row_index] <= read_edge + {6'd0, row_record_span};
    history_finish[candidate_issue][row_index] <= read_edge + {6'd0, row_finish_span};
    last_finish[candidate_issue] <= read_edge + {6'd0, row_post_span};
    if (history_count[candidate_issue] == 3'd4)
      fallback[candidate_issue] <= fallback_valid[candidate_issue] ? latest(fallback[candidate_issue], retiring_finish) : retiring_finish;
  end
end

// RECORD WRITE TIMELINE
// Row bytes are written at check edges R + D + 7 + j, that is now + D + 9 + j at the row's start.
integer b;

reg  [39:0]  write_mask;

always @(posedge clk) begin
  for (b = 0; b < 40; b = b + 1)
    write_mask[b] <= (b + 1 >= row_slots + 9) & (b + 1 < row_slots + 9 + row_bytes);
end

always @(posedge clk) begin
  if (!rst_n)
    write_busy <= 40'd0;
  else if (row_start)
    write_busy <= (write_busy >> 1) | write_mask;
  else
    write_busy <= write_busy >> 1;
end

// A slot's last write is compared a cycle ahead, against the read edge, which runs two cycles ahead of now.
// Its last row starts long before the results that set finishing.
always @(posedge clk) begin
  writes_done[0] <= later_or_equal(read_edge, last_finish[0]);
  writes_done[1] <= later_or_equal(read_edge, last_finish[1]);
end

// ROW RESULTS
// Rows return their results in issue order, one entry each.
reg  [1:0]   pending_slot [0:15];
reg  [15:0]  pending_last;
reg  [5:0]   pending_iteration [0:15];
reg  [3:0]   pending_head;
reg  [3:0]   pending_tail;

always @(posedge clk) begin
  if (!rst_n) begin
    pending_head <= 4'd0;
    pending_tail <= 4'd0;
  end else begin
    if (row_start)
      pending_tail <= pending_tail + 4'd1;
    if (stat_row_valid)
      pending_head <= pending_head + 4'd1;
  end
end

always @(posedge clk) begin
  if (row_start) begin
    pending_slot[pending_tail] <= {1'b0, candidate_issue};
    pending_last[pending_tail] <= row_last;
    pending_iteration[pending_tail] <= row_iteration;
  end
end

wire         result_slot;
wire         result_last;
wire [5:0]   result_iteration;
wire         result_pass;
wire         result_stop;

assign result_slot = pending_slot[pending_head][0];
assign result_last = pending_last[pending_head];
assign result_iteration = pending_iteration[pending_head];
assign result_pass = pass_sum[result_slot] & stat_row_pass;
assign result_stop = (early_stop[result_slot] & result_pass) | (result_iteration == max_iterations[result_slot]);

integer t;

always @(posedge clk) begin
  if (!rst_n) begin
    active <= 2'b00;
    decoded <= 2'b00;
    pass_sum <= 2'b11;
    last_pass <= 2'b00;
    finishing <= 2'b00;
    complete[0] <= 6'd0;
    complete[1] <= 6'd0;
    issue_iteration[0] <= 6'd1;
    issue_iteration[1] <= 6'd1;
    issue_row[0] <= 7'd0;
    issue_row[1] <= 7'd0;
  end else begin
    for (t = 0; t < 2; t = t + 1) begin
      if (start[t]) begin
        active[t] <= 1'b1;
        decoded[t] <= 1'b0;
        pass_sum[t] <= 1'b1;
        finishing[t] <= 1'b0;
        complete[t] <= 6'd0;
        issue_iteration[t] <= 6'd1;
        issue_row[t] <= 7'd0;
      end else begin
        if (row_start & (candidate_issue == t)) begin
          if (issue_row[t] == rows[t] - 7'd1) begin
            issue_row[t] <= 7'd0;
            issue_iteration[t] <= issue_iteration[t] + 6'd1;
          end else begin
            issue_row[t] <= issue_row[t] + 7'd1;
          end
        end
        if (stat_row_valid & (result_slot == t)) begin
          if (result_last) begin
            pass_sum[t] <= 1'b1;
            complete[t] <= result_iteration;
            last_pass[t] <= result_pass;
            if (result_stop)
              finishing[t] <= 1'b1;
          end else begin
            pass_sum[t] <= result_pass;
          end
        end
        if (finishing[t] & writes_done[t]) begin
          finishing[t] <= 1'b0;
          decoded[t] <= 1'b1;
        end
        if (unload_done & (unload_which == t)) begin
          active[t] <= 1'b0;
          decoded[t] <= 1'b0;
        end
      end
    end
  end
end

assign iterations_0 = complete[0];
assign iterations_1 = complete[1];
assign parity = last_pass;

endmodule
