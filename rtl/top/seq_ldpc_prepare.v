// LDPC row preparation: pairs a row's edges into reads and forms its hazard terms, one row ahead of issue.
module seq_ldpc_prepare (
  input  wire          clk,
  input  wire          rst_n,

  // SLOT SETTINGS, HELD WHILE A SLOT IS ACTIVE
  input  wire [1:0]    start,                 // a codeword starts in this slot
  input  wire [1:0]    active,
  input  wire [1:0]    bank,
  input  wire [15:0]   base_row,              // (B / 2) of each slot
  input  wire [19:0]   edges,
  input  wire [13:0]   rows,
  input  wire [11:0]   max_iterations,

  // PREPARED ROWS
  input  wire [1:0]    take,                  // the issue unit copied the slot's row
  output reg  [1:0]    ready,                 // the row's reads and sizes are stored
  output reg  [1:0]    terms_ready,           // its hazard terms too, one cycle later
  output wire [659:0]  row_reads,             // 11 reads of 30 bits a slot
  output wire [3:0]    row_read_count_0,
  output wire [3:0]    row_read_count_1,
  output wire [4:0]    row_degree_0,
  output wire [4:0]    row_degree_1,
  output wire [7:0]    row_record_0,
  output wire [7:0]    row_record_1,
  output wire [23:0]   row_delta_0,           // lags 1 to 4, 6 bits each
  output wire [23:0]   row_delta_1,
  output wire [7:0]    row_sequence_0,
  output wire [7:0]    row_sequence_1,
  output wire [5:0]    row_iteration_0,
  output wire [5:0]    row_iteration_1,
  output wire [1:0]    row_first_of_iteration,
  output wire [1:0]    row_last_of_iteration,

  // SCHEDULE RAM
  output wire          schedule_read,
  output wire [7:0]    schedule_address,
  input  wire [63:0]   schedule_data          // valid in the cycle after schedule_read
);

localparam READ_BITS = 30;

// SLOT PROGRESS
reg  [9:0]   edge_pointer [0:1];
reg  [6:0]   row_index [0:1];
reg  [5:0]   iteration [0:1];
reg  [7:0]   serial [0:1];
reg  [7:0]   record_offset [0:1];
reg  [1:0]   finished;
reg  [1:0]   preparing;                       // a row of the slot is between its pick and its last stage
reg  [4:0]   slot_degree [0:1][0:3];          // D of the last four prepared rows, by row number mod 4

// PREPARED ROW STORE
reg  [READ_BITS-1:0] store [0:1][0:10];
reg  [3:0]   store_reads [0:1];
reg  [4:0]   store_degree [0:1];
reg  [7:0]   store_record [0:1];
reg  [23:0]  store_delta [0:1];
reg  [7:0]   store_serial [0:1];
reg  [5:0]   store_iteration [0:1];
reg  [1:0]   store_first;
reg  [1:0]   store_last;

// FETCH STAGE
// One row at a time takes the fetch stage; the next row may be picked while the last one's terms finish.
reg          busy;
reg          slot;
reg  [7:0]   slot_serial;
reg  [7:0]   fetch_entry;
reg  [1:0]   fetch_skip;
reg          fetch_pending;
reg          fetch_first;
reg  [15:0]  fifo [0:7];
reg  [6:0]   head_serial_column [0:1][0:1];   // copies of the head edges' columns, by table and edge
reg  [6:0]   head_index_column [0:1][0:1];
reg  [3:0]   fifo_count;
reg          row_open;
reg          row_open_group;
reg  [3:0]   row_read;
reg          row_started;

reg  [7:0]   slot_base;                       // base row of the slot being prepared, taken at the pick

// SLOT CHOICE
wire [1:0]   wants;
wire         pick;
wire         pick_slot;

// A slot's next row may be picked in the cycle its stored row is taken.
assign wants = active & (~ready | take) & ~finished & ~preparing & ~start;
assign pick = ~busy & (wants != 2'b00);
assign pick_slot = (wants == 2'b10) | ((wants == 2'b11) & ~slot);

// An entry is asked for while the edge queue has room for all four of its edges.
wire         fetch_now;
wire [3:0]   fifo_room;

// The first entry of a row is asked for in the cycle the row is picked.
assign fifo_room = 4'd8 - fifo_count - (fetch_pending ? 4'd4 : 4'd0);
assign fetch_now = pick | (busy & (fifo_room >= 4'd4));
assign schedule_read = fetch_now;
assign schedule_address = pick ? {bank[pick_slot], edge_pointer[pick_slot][8:2]} : {bank[slot], fetch_entry[6:0]};

// PAIRING AND TABLE LOOKUP
wire [15:0]  edge_0;
wire [15:0]  edge_1;
wire         take_0;
wire         take_1;
wire         pairs_0;
wire         pairs_1;
wire [3:0]   index_0;
wire [3:0]   index_1;
wire         open_after_0;
wire         group_after_0;
wire         row_end_taken;

assign edge_0 = fifo[0];
assign edge_1 = fifo[1];
assign take_0 = busy & (fifo_count != 4'd0);
assign take_1 = take_0 & ~edge_0[13] & (fifo_count >= 4'd2);
assign row_end_taken = (take_0 & edge_0[13]) | (take_1 & edge_1[13]);

assign pairs_0 = row_started & row_open & (edge_0[14] != row_open_group);
assign index_0 = pairs_0 ? row_read : (row_started ? row_read + 4'd1 : 4'd0);
assign open_after_0 = ~pairs_0;
assign group_after_0 = pairs_0 ? row_open_group : edge_0[14];

assign pairs_1 = open_after_0 & (edge_1[14] != group_after_0);
assign index_1 = pairs_1 ? index_0 : index_0 + 4'd1;

// Each table reads the two head edges from its own copies of their column fields, so that no select
// net of the edge queue reaches every entry. Entries are written a cycle after the take, from the
// stage 1 registers.
wire         table_valid_0 [0:1];
wire         table_valid_1 [0:1];
wire [2:0]   table_serial_0 [0:1];
wire [2:0]   table_serial_1 [0:1];
wire [3:0]   table_index_0 [0:1];
wire [3:0]   table_index_1 [0:1];
reg  [1:0]   picked;                          // the slot's row was picked at the last edge
reg  [1:0]   clear;                           // a codeword started in the slot at the last edge
reg  [1:0]   s1_valid;
reg          s1_slot;
reg  [7:0]   s1_serial;
reg  [3:0]   s1_index [0:1];
reg  [6:0]   s1_column [0:1];
reg          s1_term_slot;                    // copy of s1_slot for the table answers and the terms

// Each table and the row store take their own copies of the stage 1 write fields, with the slot already
// decoded, because these fields fan out to every entry.
reg  [1:0]   table_write [0:1];               // by table, then edge
reg  [6:0]   table_column [0:1][0:1];
reg  [3:0]   table_index [0:1][0:1];
reg  [2:0]   table_serial [0:1];
reg  [1:0]   store_write [0:1];               // by slot, then edge
reg  [1:0]   store_second;
reg  [3:0]   store_index [0:1];

genvar s;
generate
  for (s = 0; s < 2; s = s + 1) begin : g_table
    seq_column_table u_table (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (clear[s]),
      .retire        (picked[s]),
      .retire_serial (slot_serial[2:0] - 3'd5),
      .read_serial_column_0 (head_serial_column[s][0]),
      .read_serial_column_1 (head_serial_column[s][1]),
      .read_index_column_0 (head_index_column[s][0]),
      .read_index_column_1 (head_index_column[s][1]),
      .read_valid_0  (table_valid_0[s]),
      .read_valid_1  (table_valid_1[s]),
      .read_serial_0 (table_serial_0[s]),
      .read_serial_1 (table_serial_1[s]),
      .read_index_0  (table_index_0[s]),
      .read_index_1  (table_index_1[s]),
      .write_0       (table_write[s][0]),
      .write_column_0 (table_column[s][0]),
      .write_1       (table_write[s][1]),
      .write_column_1 (table_column[s][1]),
      .write_serial  (table_serial[s]),
      .write_index_0 (table_index[s][0]),
      .write_index_1 (table_index[s][1])
    );
  end
endgenerate

// A table is cleared a cycle after its codeword starts, which keeps the start's fan-out off the valid bits.
// The codeword's first lookup comes at least two cycles after its first pick, and so after the clear.
always @(posedge clk) begin
  if (!rst_n) begin
    picked <= 2'b00;
    clear <= 2'b00;
  end else begin
    picked <= {pick & pick_slot, pick & ~pick_slot};
    clear <= start;
  end
end

always @(posedge clk) begin
  if (!rst_n) begin
    busy <= 1'b0;
    slot <= 1'b0;
    slot_serial <= 8'd0;
    fetch_entry <= 8'd0;
    fetch_skip <= 2'd0;
    fetch_pending <= 1'b0;
    fetch_first <= 1'b0;
    fifo_count <= 4'd0;
    row_open <= 1'b0;
    row_open_group <= 1'b0;
    row_read <= 4'd0;
    row_started <= 1'b0;
  end else if (pick) begin
    busy <= 1'b1;
    slot <= pick_slot;
    slot_serial <= serial[pick_slot];
    slot_base <= pick_slot ? base_row[15:8] : base_row[7:0];
    fetch_entry <= {1'b0, edge_pointer[pick_slot][8:2]} + 8'd1;
    fetch_skip <= edge_pointer[pick_slot][1:0];
    fetch_first <= 1'b1;
    fetch_pending <= 1'b1;
    fifo_count <= 4'd0;
    row_open <= 1'b0;
    row_started <= 1'b0;
    row_read <= 4'd0;
  end else if (busy) begin
    fetch_pending <= fetch_now & ~row_end_taken;
    if (fetch_now)
      fetch_entry <= fetch_entry + 8'd1;
    if (fetch_pending)
      fetch_first <= 1'b0;
    fifo_count <= fifo_count
                  + (fetch_pending ? (4'd4 - (fetch_first ? {2'd0, fetch_skip} : 4'd0)) : 4'd0)
                  - {3'd0, take_0} - {3'd0, take_1};
    if (take_0) begin
      row_started <= 1'b1;
      row_open <= take_1 ? ~pairs_1 : open_after_0;
      row_open_group <= take_1 ? (pairs_1 ? group_after_0 : edge_1[14]) : group_after_0;
      row_read <= take_1 ? index_1 : index_0;
    end
    if (row_end_taken)
      busy <= 1'b0;
  end
end

// Edge queue: pops shift the queue down, and a returning entry lands behind what is left.
integer m;
wire [3:0]   pops;
wire [3:0]   kept;
wire [63:0]  arriving;

assign pops = {3'd0, take_0} + {3'd0, take_1};
assign kept = fifo_count - pops;
assign arriving = fetch_first ? (schedule_data >> {fetch_skip, 4'd0}) : schedule_data;

always @(posedge clk) begin
  for (m = 0; m < 8; m = m + 1) begin
    if ({1'b0, m[2:0]} < kept)
      fifo[m] <= fifo[m + pops];
    else if (fetch_pending & ({1'b0, m[2:0]} - kept < 4'd4))
      fifo[m] <= arriving[16 * (m - kept) +: 16];
  end
end

// The column copies follow fifo[0] and fifo[1] exactly.
integer c;
integer j;

always @(posedge clk) begin
  for (c = 0; c < 2; c = c + 1) begin
    for (j = 0; j < 2; j = j + 1) begin
      if ({1'b0, j[2:0]} < kept) begin
        head_serial_column[c][j] <= fifo[j + pops][6:0];
        head_index_column[c][j] <= fifo[j + pops][6:0];
      end else if (fetch_pending & ({1'b0, j[2:0]} - kept < 4'd4)) begin
        head_serial_column[c][j] <= arriving[16 * (j - kept) +: 7];
        head_index_column[c][j] <= arriving[16 * (j - kept) +: 7];
      end
    end
  end
end

// STAGE 1 REGISTERS
reg          s1_first;                        // the row's first edges
reg  [1:0]   s1_second;
reg  [7:0]   s1_row [0:1];
reg  [5:0]   s1_rotation [0:1];
reg  [1:0]   s1_group;
reg  [1:0]   s1_last;
reg  [1:0]   s1_table_valid [0:1];            // by table, then edge
reg  [2:0]   s1_table_serial [0:1][0:1];
reg  [3:0]   s1_table_index [0:1][0:1];

always @(posedge clk) begin
  if (!rst_n) begin
    s1_valid <= 2'b00;
    table_write[0] <= 2'b00;
    table_write[1] <= 2'b00;
    store_write[0] <= 2'b00;
    store_write[1] <= 2'b00;
  end else begin
    s1_valid <= {take_1, take_0};
    table_write[0] <= {take_1, take_0} & {2{~slot}};
    table_write[1] <= {take_1, take_0} & {2{slot}};
    store_write[0] <= {take_1, take_0} & {2{~slot}};
    store_write[1] <= {take_1, take_0} & {2{slot}};
  end
end

integer n;

always @(posedge clk) begin
  for (n = 0; n < 2; n = n + 1) begin
    table_column[n][0] <= edge_0[6:0];
    table_column[n][1] <= edge_1[6:0];
    table_index[n][0] <= index_0;
    table_index[n][1] <= index_1;
    table_serial[n] <= slot_serial[2:0];
  end
  store_second <= {pairs_1, pairs_0};
  store_index[0] <= index_0;
  store_index[1] <= index_1;
  s1_term_slot <= slot;
end

always @(posedge clk) begin
  s1_slot <= slot;
  s1_serial <= slot_serial;
  s1_first <= take_0 & ~row_started;
  s1_second <= {pairs_1, pairs_0};
  s1_index[0] <= index_0;
  s1_index[1] <= index_1;
  s1_column[0] <= edge_0[6:0];
  s1_column[1] <= edge_1[6:0];
  s1_row[0] <= slot_base + {2'd0, edge_0[6:1]};
  s1_row[1] <= slot_base + {2'd0, edge_1[6:1]};
  s1_rotation[0] <= edge_0[12:7];
  s1_rotation[1] <= edge_1[12:7];
  s1_group <= {edge_1[14], edge_0[14]};
  s1_last <= {edge_1[13], edge_0[13]};
end

// Both tables' answers are registered, and the slot picks one in stage 1, which keeps the slot select
// away from the tables.
integer q;

always @(posedge clk) begin
  for (q = 0; q < 2; q = q + 1) begin
    s1_table_valid[q] <= {table_valid_1[q], table_valid_0[q]};
    s1_table_serial[q][0] <= table_serial_0[q];
    s1_table_serial[q][1] <= table_serial_1[q];
    s1_table_index[q][0] <= table_index_0[q];
    s1_table_index[q][1] <= table_index_1[q];
  end
end

// STAGE 2: STORE, DEGREE AND EDGE TERMS
// Term of an edge at read j whose column was last at read j_w of the row lag rows back:
// 2 j_w + D_w + 10 - 2 j, the distance from that row's first read to this row's first read.
// Only a positive term of a lag from 1 to 4 counts.
reg  [4:0]   degree;
wire [4:0]   degree_base;
wire [4:0]   degree_after;
wire [3:0]   reads_after;
wire         s2_end;
wire [1:0]   found_valid;
wire [2:0]   found_serial [0:1];
wire [3:0]   found_index [0:1];
wire [2:0]   lag [0:1];
wire [7:0]   writer [0:1];
wire [8:0]   difference [0:1];
wire [1:0]   counts;
integer k;

assign degree_base = s1_first ? 5'd0 : degree;
assign degree_after = degree_base + {4'd0, s1_valid[0]} + {4'd0, s1_valid[1]};
assign reads_after = s1_valid[1] ? s1_index[1] + 4'd1 : s1_index[0] + 4'd1;
assign s2_end = (s1_valid[0] & s1_last[0]) | (s1_valid[1] & s1_last[1]);

genvar e;
generate
  for (e = 0; e < 2; e = e + 1) begin : g_term
    assign found_valid[e] = s1_table_valid[s1_term_slot][e];
    assign found_serial[e] = s1_table_serial[s1_term_slot][e];
    assign found_index[e] = s1_table_index[s1_term_slot][e];
    assign lag[e] = s1_serial[2:0] - found_serial[e];
    assign writer[e] = {3'd0, found_index[e], 1'b0} + {3'd0, slot_degree[s1_term_slot][found_serial[e][1:0]]} + 8'd10;
    assign difference[e] = {1'b0, writer[e]} - {4'd0, s1_index[e], 1'b0};
    assign counts[e] = s1_valid[e] & found_valid[e] & (lag[e] >= 3'd1) & (lag[e] <= 3'd4) &
                       ~difference[e][8] & (difference[e][7:0] != 8'd0);
  end
endgenerate

always @(posedge clk) begin
  if (!rst_n)
    degree <= 5'd0;
  else if (s1_valid != 2'b00)
    degree <= degree_after;
end

integer u;

always @(posedge clk) begin
  for (k = 0; k < 2; k = k + 1) begin
    for (u = 0; u < 2; u = u + 1) begin
      if (store_write[u][k] & ~store_second[k])
        store[u][store_index[k]] <= {s1_group[k], s1_row[k], s1_rotation[k], 1'b0, 8'd0, 6'd0};
      if (store_write[u][k] & store_second[k])
        store[u][store_index[k]][14:0] <= {1'b1, s1_row[k], s1_rotation[k]};
    end
  end
end

wire [5:0]   record_span;
wire         wraps_now;
wire [6:0]   slot_rows;
wire [5:0]   slot_max;

assign record_span = {1'b0, degree_after} + 6'd23;
assign slot_rows = s1_slot ? rows[13:7] : rows[6:0];
assign slot_max = s1_slot ? max_iterations[11:6] : max_iterations[5:0];
assign wraps_now = row_index[s1_slot] == (slot_rows - 7'd1);

// The slot's next position is formed with the row's last edges and taken at its last stage.
reg          row_wraps;
reg          last_row_prepared;
reg  [5:0]   next_iteration;
reg  [9:0]   next_edge;
reg  [6:0]   next_row;
reg  [7:0]   next_record;

always @(posedge clk) begin
  if (s2_end) begin
    store_reads[s1_slot] <= reads_after;
    store_degree[s1_slot] <= degree_after;
    store_record[s1_slot] <= {s1_slot, 7'd0} + record_offset[s1_slot];
    store_serial[s1_slot] <= s1_serial;
    store_iteration[s1_slot] <= iteration[s1_slot];
    store_first[s1_slot] <= row_index[s1_slot] == 7'd0;
    store_last[s1_slot] <= wraps_now;
    slot_degree[s1_slot][s1_serial[1:0]] <= {reads_after, 1'b0};
    row_wraps <= wraps_now;
    last_row_prepared <= wraps_now & (iteration[s1_slot] == slot_max);
    next_iteration <= iteration[s1_slot] + 6'd1;
    next_edge <= edge_pointer[s1_slot] + {5'd0, degree_after};
    next_row <= row_index[s1_slot] + 7'd1;
    next_record <= record_offset[s1_slot] + {5'd0, record_span[5:3]};
  end
end

// STAGE 2 REGISTERS
reg  [5:0]   s2_term [0:1];
reg  [1:0]   s2_field [0:1];
reg          s2_last;
reg          s2_first;
reg          s2_active;
reg          s2_slot;

always @(posedge clk) begin
  if (!rst_n) begin
    s2_last <= 1'b0;
    s2_active <= 1'b0;
  end else begin
    s2_last <= s2_end;
    s2_active <= s1_valid != 2'b00;
  end
end

always @(posedge clk) begin
  s2_term[0] <= counts[0] ? difference[0][5:0] : 6'd0;
  s2_term[1] <= counts[1] ? difference[1][5:0] : 6'd0;
  s2_field[0] <= lag[0][1:0] - 2'd1;
  s2_field[1] <= lag[1][1:0] - 2'd1;
  s2_first <= s1_first;
  s2_slot <= s1_slot;
end

// STAGE 3: HAZARD TERMS
// Each lag's term is the largest of its old value and the two edges' terms for it.
reg  [23:0]  delta;
wire [23:0]  delta_base;
wire [23:0]  delta_1;

assign delta_base = s2_first ? 24'd0 : delta;

genvar f;
generate
  for (f = 0; f < 4; f = f + 1) begin : g_field
    wire [5:0] old_term;
    wire [5:0] term_0;
    wire [5:0] term_1;
    wire [5:0] larger_0;
    assign old_term = delta_base[6 * f +: 6];
    assign term_0 = (s2_field[0] == f) ? s2_term[0] : 6'd0;
    assign term_1 = (s2_field[1] == f) ? s2_term[1] : 6'd0;
    assign larger_0 = (term_0 > old_term) ? term_0 : old_term;
    assign delta_1[6 * f +: 6] = (term_1 > larger_0) ? term_1 : larger_0;
  end
endgenerate

always @(posedge clk) begin
  if (!rst_n)
    delta <= 24'd0;
  else if (s2_active)
    delta <= delta_1;
end

always @(posedge clk) begin
  if (s2_last)
    store_delta[s2_slot] <= delta_1;
end

// SLOT PROGRESS
genvar t;
generate
  for (t = 0; t < 2; t = t + 1) begin : g_slot
    always @(posedge clk) begin
      if (!rst_n) begin
        edge_pointer[t] <= 10'd0;
        row_index[t] <= 7'd0;
        iteration[t] <= 6'd1;
        serial[t] <= 8'd0;
        record_offset[t] <= 8'd0;
        finished[t] <= 1'b0;
        preparing[t] <= 1'b0;
        ready[t] <= 1'b0;
        terms_ready[t] <= 1'b0;
      end else if (start[t]) begin
        edge_pointer[t] <= 10'd0;
        row_index[t] <= 7'd0;
        iteration[t] <= 6'd1;
        serial[t] <= 8'd0;
        record_offset[t] <= 8'd0;
        finished[t] <= 1'b0;
        preparing[t] <= 1'b0;
        ready[t] <= 1'b0;
        terms_ready[t] <= 1'b0;
      end else begin
        if (take[t]) begin
          ready[t] <= 1'b0;
          terms_ready[t] <= 1'b0;
        end
        if (s2_end & (s1_slot == t))
          ready[t] <= 1'b1;
        if (pick & (pick_slot == t))
          preparing[t] <= 1'b1;
        if (s2_last & (s2_slot == t)) begin
          preparing[t] <= 1'b0;
          terms_ready[t] <= 1'b1;
          serial[t] <= serial[t] + 8'd1;
          if (row_wraps) begin
            edge_pointer[t] <= 10'd0;
            row_index[t] <= 7'd0;
            iteration[t] <= next_iteration;
            record_offset[t] <= 8'd0;
            finished[t] <= last_row_prepared;
          end else begin
            edge_pointer[t] <= next_edge;
            row_index[t] <= next_row;
            record_offset[t] <= next_record;
          end
        end
      end
    end
  end
endgenerate

// OUTPUTS
genvar r;
generate
  for (r = 0; r < 11; r = r + 1) begin : g_out
    assign row_reads[READ_BITS * r +: READ_BITS] = store[0][r];
    assign row_reads[330 + READ_BITS * r +: READ_BITS] = store[1][r];
  end
endgenerate

assign row_read_count_0 = store_reads[0];
assign row_read_count_1 = store_reads[1];
assign row_degree_0 = store_degree[0];
assign row_degree_1 = store_degree[1];
assign row_record_0 = store_record[0];
assign row_record_1 = store_record[1];
assign row_delta_0 = store_delta[0];
assign row_delta_1 = store_delta[1];
assign row_sequence_0 = store_serial[0];
assign row_sequence_1 = store_serial[1];
assign row_iteration_0 = store_iteration[0];
assign row_iteration_1 = store_iteration[1];
assign row_first_of_iteration = store_first;
assign row_last_of_iteration = store_last;

endmodule
