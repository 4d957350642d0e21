// Packet decoder behind the parser: settings banks, schedule writes, block admission and the load bus.
module config_decoder (
  input  wire         clk,
  input  wire         rst_n,

  // PARSER
  input  wire         parse_valid,
  output wire         parse_ready,
  input  wire [127:0] parse_data,
  input  wire         parse_header,
  input  wire         parse_end,
  input  wire [1:0]   parse_status,

  // LOAD BUS
  output reg          load_valid,
  output reg  [10:0]  load_address,
  output reg  [127:0] load_data,
  input  wire [3:0]   load_credit,          // beats written into the macros
  output reg          load_blocked,         // a load beat waits and no credit is left

  // SCHEDULE RAM WRITES
  output wire         schedule_write_valid,
  output wire [7:0]   schedule_write_address,
  output wire [63:0]  schedule_write_data,
  input  wire         schedule_write_ready,

  // BLOCKS AND RETIRE ENTRIES
  output reg          block_push,
  output reg  [23:0]  block_entry,          // early, count-1, words, base, bank, kind
  output reg          block_loaded,         // pulse: the block pushed early has passed its TLAST check
  output reg          block_dropped,        // pulse: the block pushed early was dropped at its TLAST
  input  wire         early_hold,           // a block pushed early waits for dispatch
  input  wire         block_space,
  output reg          retire_push,
  output reg  [25:0]  retire_entry,         // block, bank, type, outcome, tag
  input  wire         retire_space,

  // RELEASES FROM THE SEQUENCER
  input  wire         ring_free_valid,
  input  wire [8:0]   ring_free_words,
  input  wire         bank_release_valid,
  input  wire         bank_release_index,

  // SETTINGS OF BOTH BANKS
  output wire [1:0]   bank_mode_0,
  output wire [1:0]   bank_mode_1,
  output wire [6:0]   ldpc_columns_0,
  output wire [6:0]   ldpc_columns_1,
  output wire [6:0]   ldpc_rows_0,
  output wire [6:0]   ldpc_rows_1,
  output wire [6:0]   ldpc_output_columns_0,
  output wire [6:0]   ldpc_output_columns_1,
  output wire [9:0]   ldpc_edges_0,
  output wire [9:0]   ldpc_edges_1,
  output wire [5:0]   ldpc_max_iterations_0,
  output wire [5:0]   ldpc_max_iterations_1,
  output wire [2:0]   ldpc_offset_0,
  output wire [2:0]   ldpc_offset_1,
  output wire         ldpc_early_stop_0,
  output wire         ldpc_early_stop_1,
  output wire         ldpc_two_slots_0,
  output wire         ldpc_two_slots_1,
  output wire [12:0]  turbo_f1_0,
  output wire [12:0]  turbo_f1_1,
  output wire [12:0]  turbo_f2_0,
  output wire [12:0]  turbo_f2_1,
  output wire [3:0]   turbo_iterations_0,
  output wire [3:0]   turbo_iterations_1,
  output wire [2:0]   turbo_window_log2_0,
  output wire [2:0]   turbo_window_log2_1,
  output wire [7:0]   turbo_window_length_0,
  output wire [7:0]   turbo_window_length_1,
  output wire [4:0]   turbo_square_0,
  output wire [4:0]   turbo_square_1,
  output wire [25:0]  turbo_map_0,
  output wire [25:0]  turbo_map_1,
  output wire [8:0]   viterbi_length_0,
  output wire [8:0]   viterbi_length_1,
  output wire [7:0]   viterbi_wrap_0,
  output wire [7:0]   viterbi_wrap_1,
  output wire         viterbi_rate_third_0,
  output wire         viterbi_rate_third_1,
  output wire [6:0]   viterbi_g0_0,
  output wire [6:0]   viterbi_g0_1,
  output wire [6:0]   viterbi_g1_0,
  output wire [6:0]   viterbi_g1_1,
  output wire [6:0]   viterbi_g2_0,
  output wire [6:0]   viterbi_g2_1
);

localparam TYPE_SETTINGS = 4'd1;
localparam TYPE_LDPC     = 4'd2;
localparam TYPE_TURBO    = 4'd3;
localparam TYPE_VITERBI  = 4'd4;

localparam OUT_COMMITTED       = 4'd1;
localparam OUT_DROP_LENGTH     = 4'd2;
localparam OUT_DROP_TYPE       = 4'd3;
localparam OUT_DROP_NO_SETTING = 4'd4;
localparam OUT_DROP_MODE       = 4'd5;
localparam OUT_DROP_SIZE       = 4'd6;
localparam OUT_REJECT_FIELD    = 4'd7;
localparam OUT_REJECT_SCHEDULE = 4'd8;

localparam LOAD_CREDITS = 4'd8;       // beats the bank's load queue holds

localparam S_HEADER   = 3'd0;
localparam S_PARAM    = 3'd1;
localparam S_DERIVE   = 3'd2;
localparam S_SCHEDULE = 3'd3;
localparam S_LOAD     = 3'd4;
localparam S_LOADED   = 3'd5;
localparam S_DISCARD  = 3'd6;
localparam S_FINISH   = 3'd7;

reg  [2:0]   state;

// BEAT QUEUE
// Beats wait in a queue of two (beat_q and a spare), so parse_ready comes straight from a register: it is
// high when at most one beat will be held in the next cycle.
reg          beat_valid;
reg  [127:0] beat_q;
reg          beat_header;
reg          beat_end;
reg  [1:0]   beat_status;
reg          spare_valid;
reg  [127:0] spare_q;
reg          spare_header;
reg          spare_end;
reg  [1:0]   spare_status;
reg          ready_q;
wire         beat_take;
wire         beat_done;
wire         to_head;
wire         to_spare;
wire         spare_to_head;
wire [1:0]   held_next;

assign beat_take = parse_valid & ready_q;
assign parse_ready = ready_q;
assign spare_to_head = beat_done & spare_valid;
assign to_head = beat_take & (~beat_valid | (beat_done & ~spare_valid));
assign to_spare = beat_take & ~to_head;
assign held_next = {1'b0, beat_valid} + {1'b0, spare_valid} + {1'b0, beat_take} - {1'b0, beat_done};

always @(posedge clk) begin
  if (!rst_n) begin
    beat_valid <= 1'b0;
    spare_valid <= 1'b0;
    ready_q <= 1'b0;
  end else begin
    beat_valid <= to_head | spare_to_head | (beat_valid & ~beat_done);
    spare_valid <= to_spare | (spare_valid & ~beat_done);
    ready_q <= held_next <= 2'd1;
  end
end

always @(posedge clk) begin
  if (to_head) begin
    beat_q <= parse_data;
    beat_header <= parse_header;
    beat_end <= parse_end;
    beat_status <= parse_status;
  end else if (spare_to_head) begin
    beat_q <= spare_q;
    beat_header <= spare_header;
    beat_end <= spare_end;
    beat_status <= spare_status;
  end
end

always @(posedge clk) begin
  if (to_spare) begin
    spare_q <= parse_data;
    spare_header <= parse_header;
    spare_end <= parse_end;
    spare_status <= parse_status;
  end
end

// BANK STATE
reg          committed_valid;
reg          committed_index;
reg  [4:0]   in_use_0;
reg  [4:0]   in_use_1;
wire         free_0;
wire         free_1;
wire         free_any;
wire         free_index;

assign free_0 = ~(committed_valid & ~committed_index) & (in_use_0 == 5'd0);
assign free_1 = ~(committed_valid & committed_index) & (in_use_1 == 5'd0);
assign free_any = free_0 | free_1;
assign free_index = ~free_0;

// PACKET CONTEXT
reg  [15:0]  tag_q;
reg  [3:0]   type_q;
reg          target_q;              // settings bank written, or bank of the block
reg  [3:0]   outcome_q;             // outcome decided so far (0: none)
reg  [15:0]  beat_count;            // payload beats taken
reg  [8:0]   base_q;
reg  [8:0]   words_q;
reg  [1:0]   count_q;
reg          allocated_q;

// HEADER FIELDS
wire [3:0]   header_type;
wire [15:0]  header_tag;
wire [15:0]  header_length;
wire [1:0]   header_count;
wire         header_is_block;
wire [1:0]   header_mode;

assign header_type = beat_q[3:0];
assign header_tag = beat_q[23:8];
assign header_length = beat_q[39:24];
assign header_count = beat_q[41:40];
assign header_is_block = (header_type == TYPE_LDPC) | (header_type == TYPE_TURBO) | (header_type == TYPE_VITERBI);
assign header_mode = header_type[1:0] - 2'd1;

// COMMITTED SETTINGS
wire [1:0]   committed_mode;
wire [10:0]  committed_beats;
wire [8:0]   committed_words;
wire [1:0]   mode_0;
wire [1:0]   mode_1;
wire [10:0]  expected_beats_0;
wire [10:0]  expected_beats_1;
wire [8:0]   ring_words_0;
wire [8:0]   ring_words_1;
wire [10:0]  block_beats;
wire [10:0]  viterbi_beats;

assign committed_mode = committed_index ? mode_1 : mode_0;
assign committed_beats = committed_index ? expected_beats_1 : expected_beats_0;
assign committed_words = committed_index ? ring_words_1 : ring_words_0;

// A Viterbi group of B blocks carries B times the beats of one block.
assign viterbi_beats = (header_count == 2'd0) ? committed_beats :
                       (header_count == 2'd1) ? {committed_beats[9:0], 1'b0} :
                       (header_count == 2'd2) ? ({committed_beats[9:0], 1'b0} + committed_beats) :
                       {committed_beats[8:0], 2'b00};
assign block_beats = (header_type == TYPE_VITERBI) ? viterbi_beats : committed_beats;

// RING
reg  [8:0]   ring_head;
reg  [9:0]   ring_used;
wire         ring_fits;
wire         ring_allocate;
wire         ring_rollback;

// A block is admitted while the ring has a free word and no block waits for space. Its words past the free
// space are loaded as the oldest blocks free theirs, so the next block loads while the last one decodes.
assign ring_fits = ~ring_used[9];

// HEADER DECISION
reg          divide_busy;                // the map constants of the last settings are being divided
wire         header_state;
wire         header_spaces;
wire         header_block_drop;
wire [3:0]   header_block_outcome;
wire         header_settings_go;
wire         header_block_go;
wire         header_drop_now;
wire         header_discard;

// The queues count a push one cycle after the finish that makes it, so a header in that cycle waits for it.
wire         retire_room;
wire         block_room;

assign retire_room = retire_space & ~retire_push;
assign block_room = block_space & ~block_push;
assign header_state = (state == S_HEADER) & beat_valid & beat_header;
assign header_spaces = retire_room & block_room;

assign header_block_outcome = ~committed_valid ? OUT_DROP_NO_SETTING :
                              (committed_mode != header_mode) ? OUT_DROP_MODE :
                              (header_length != {5'd0, block_beats}) ? OUT_DROP_SIZE :
                              4'd0;
assign header_block_drop = header_block_outcome != 4'd0;

// A settings packet waits while the map constants of the one before are divided.
assign header_settings_go = header_state & retire_room & (header_type == TYPE_SETTINGS) & (beat_status != 2'd2) & free_any &
                            ~divide_busy;
assign header_block_go = header_state & header_spaces & header_is_block & (beat_status != 2'd2) & ~header_block_drop & ring_fits;
assign header_drop_now = header_state & retire_room & ((beat_status == 2'd2) | ~(header_is_block | (header_type == TYPE_SETTINGS)) | (header_is_block & header_block_drop));
assign header_discard = header_drop_now & ~beat_end;

// PARAMETER BEAT
// The parameter beat is checked and its derived values are formed over two cycles (S_PARAM, S_DERIVE).
wire [3:0]   p_mode;
wire [6:0]   p_columns;
wire [6:0]   p_rows;
wire [6:0]   p_output_columns;
wire [9:0]   p_edges;
wire [5:0]   p_max_iterations;
wire [12:0]  p_size;
wire [12:0]  p_f1;
wire [12:0]  p_f2;
wire [3:0]   p_iterations;
wire [8:0]   p_length;
wire [7:0]   p_wrap;
wire         p_rate_third;

assign p_mode = beat_q[3:0];
assign p_columns = beat_q[10:4];
assign p_rows = beat_q[17:11];
assign p_output_columns = beat_q[24:18];
assign p_edges = beat_q[34:25];
assign p_max_iterations = beat_q[40:35];
assign p_size = beat_q[16:4];
assign p_f1 = beat_q[29:17];
assign p_f2 = beat_q[42:30];
assign p_iterations = beat_q[46:43];
assign p_length = beat_q[12:4];
assign p_wrap = beat_q[20:13];
assign p_rate_third = beat_q[21];

wire         ldpc_field_bad;
wire         turbo_field_bad;
wire         viterbi_field_bad;
wire [2:0]   window_log2;
wire [12:0]  window_length_full;
wire [9:0]   viterbi_span;
wire [8:0]   viterbi_ceil_8;
wire [9:0]   viterbi_plus_4;

assign ldpc_field_bad = (p_columns < 7'd2) | (p_rows == 7'd0) | (p_output_columns == 7'd0) |
                        (p_output_columns > p_columns) | (p_edges < 10'd2) | (p_edges > 10'd512) |
                        (p_max_iterations == 6'd0);

// Largest W of 32, 16 or 8 that divides K with K / W >= 4 (K is a multiple of 8 when accepted).
assign window_log2 = ((p_size[4:0] == 5'd0) & (p_size >= 13'd128)) ? 3'd5 :
                     ((p_size[3:0] == 4'd0) & (p_size >= 13'd64)) ? 3'd4 :
                     3'd3;
assign window_length_full = p_size >> window_log2;

assign turbo_field_bad = (p_size < 13'd40) | (p_size > 13'd6144) | (p_size[2:0] != 3'd0) |
                         (p_f1 == 13'd0) | (p_f1 >= p_size) | (p_f2 == 13'd0) | (p_f2 >= p_size) |
                         (p_iterations == 4'd0) | (window_length_full > 13'd192);

assign viterbi_span = {1'b0, p_length} + {1'b0, p_wrap, 1'b0};
assign viterbi_field_bad = (p_length == 9'd0) | (p_length > 9'd256) | (p_wrap == 8'd0) |
                           ({1'b0, p_wrap} > p_length) | (viterbi_span > 10'd256);

assign viterbi_ceil_8 = {3'd0, p_length[8:3]} + {8'd0, (p_length[2:0] != 3'd0)};
assign viterbi_plus_4 = {1'b0, p_length} + 10'd4;

reg          field_bad_q;
reg  [2:0]   window_log2_q;
reg  [7:0]   window_length_q;
reg  [4:0]   square_product_q;
reg  [16:0]  fifth_high_q;           // (N + 4) x 192
reg  [16:0]  fifth_low_q;            // (N + 4) x 13
reg  [8:0]   viterbi_ceil_8_q;
reg          ldpc_mode_q;
reg  [9:0]   edges_q;
reg  [6:0]   columns_q;
reg  [6:0]   rows_q;
reg          two_request_q;
wire         mode_bad;

assign mode_bad = (p_mode == 4'd0) | (p_mode > 4'd3);

always @(posedge clk) begin
  if (!rst_n) begin
    field_bad_q <= 1'b0;
    ldpc_mode_q <= 1'b0;
    edges_q <= 10'd0;
    columns_q <= 7'd0;
    rows_q <= 7'd0;
    two_request_q <= 1'b0;
  end else if ((state == S_PARAM) & beat_valid) begin
    field_bad_q <= mode_bad |
                   ((p_mode == 4'd1) & ldpc_field_bad) |
                   ((p_mode == 4'd2) & turbo_field_bad) |
                   ((p_mode == 4'd3) & viterbi_field_bad);
    ldpc_mode_q <= p_mode == 4'd1;
    edges_q <= p_edges;
    columns_q <= p_columns;
    rows_q <= p_rows;
    two_request_q <= beat_q[45];
  end
end

always @(posedge clk) begin
  if ((state == S_PARAM) & beat_valid) begin
    window_log2_q <= window_log2;
    window_length_q <= window_length_full[7:0];
    square_product_q <= p_f2[4:0] * window_length_full[4:0];
    fifth_high_q <= {viterbi_plus_4, 7'd0} + {1'b0, viterbi_plus_4, 6'd0};
    fifth_low_q <= {4'd0, viterbi_plus_4, 3'd0} + {5'd0, viterbi_plus_4, 2'd0} + {7'd0, viterbi_plus_4};
    viterbi_ceil_8_q <= viterbi_ceil_8;
  end
end

// DERIVED VALUES
wire [8:0]   turbo_words;
wire [8:0]   viterbi_words;
wire [16:0]  fifth_sum;
wire [8:0]   derived_words;
wire [8:0]   derived_ring;
wire [10:0]  derived_beats;
wire [4:0]   window_mask;
wire [1:0]   derived_mode;

// ceil(N / 5) = floor((N + 4) x 205 / 1024), exact for N + 4 <= 260.
assign fifth_sum = fifth_high_q + fifth_low_q;
assign viterbi_words = beat_q[21] ? {2'b00, fifth_sum[16:10]} : viterbi_ceil_8_q;
assign turbo_words = {1'b0, window_length_q} + {2'd0, window_length_q[7:1]} + {8'd0, window_length_q[0]} + 9'd1;
assign derived_mode = beat_q[1:0];
assign derived_words = (derived_mode == 2'd1) ? {2'd0, beat_q[10:4]} :
                       (derived_mode == 2'd2) ? turbo_words :
                       viterbi_words;
assign derived_ring = derived_words + {8'd0, derived_words[0]};
assign derived_beats = (derived_mode == 2'd3) ? {2'd0, derived_words} : {derived_words, 2'b00};
assign window_mask = (5'd1 << window_log2_q) - 5'd1;

wire         write_bank_0;
wire         write_bank_1;
wire         derive_step;

assign derive_step = state == S_DERIVE;
assign write_bank_0 = derive_step & ~target_q;
assign write_bank_1 = derive_step & target_q;

// SCHEDULE CHECK
// One edge a cycle. The row's read slots follow the sequencer's pairing rule.
reg  [9:0]   edge_index;
reg  [2:0]   edge_slot;             // edge of the schedule beat
reg  [4:0]   row_degree;
reg  [4:0]   row_reads;
reg          row_open;
reg          row_open_group;
reg  [7:0]   row_count;
reg  [9:0]   record_bytes;
reg          schedule_bad;
reg  [7:0]   entry_index;
reg          entry_written;
wire [15:0]  edge_word;
wire         edge_valid;
wire         edge_final;
wire         edge_pairs;
wire [4:0]   degree_next;
wire [4:0]   reads_next;
wire [5:0]   reads_slots;
wire [5:0]   degree_limit;
wire         edge_error;
wire         edge_step;
wire         entry_due;
wire         entry_in_range;
wire         entry_wait;

assign edge_word = beat_q[16 * edge_slot +: 16];
assign edge_valid = edge_index < edges_q;
assign edge_final = edge_index == (edges_q - 10'd1);
assign edge_pairs = row_open & (edge_word[14] != row_open_group);
assign degree_next = (row_degree == 5'd31) ? row_degree : row_degree + 5'd1;
assign reads_next = edge_pairs ? row_reads : row_reads + 5'd1;
assign reads_slots = {reads_next, 1'b0};
assign degree_limit = {1'b0, degree_next} + 6'd3;
assign edge_error = (edge_word[6:0] >= columns_q) |
                    (edge_word[14] != edge_word[0]) |
                    (degree_next > 5'd20) |
                    (edge_final & ~edge_word[13]) |
                    (edge_word[13] & (degree_next < 5'd2)) |
                    (edge_word[13] & (reads_slots > degree_limit));

// An entry is written when its last edge has been checked (edge_slot 3 and 7).
assign entry_in_range = {2'd0, entry_index} < ((edges_q + 10'd3) >> 2);
assign entry_due = (state == S_SCHEDULE) & beat_valid & (edge_slot[1:0] == 2'd3) & ~entry_written & entry_in_range;
assign entry_wait = entry_due & ~schedule_write_ready;
assign edge_step = (state == S_SCHEDULE) & beat_valid & ~entry_wait;

assign schedule_write_valid = entry_due;
assign schedule_write_address = {target_q, entry_index[6:0]};
assign schedule_write_data = edge_slot[2] ? beat_q[127:64] : beat_q[63:0];

always @(posedge clk) begin
  if (!rst_n) begin
    edge_index <= 10'd0;
    edge_slot <= 3'd0;
    row_degree <= 5'd0;
    row_reads <= 5'd0;
    row_open <= 1'b0;
    row_open_group <= 1'b0;
    row_count <= 8'd0;
    record_bytes <= 10'd0;
    schedule_bad <= 1'b0;
    entry_index <= 8'd0;
    entry_written <= 1'b0;
  end else if (state == S_DERIVE) begin
    edge_index <= 10'd0;
    edge_slot <= 3'd0;
    row_degree <= 5'd0;
    row_reads <= 5'd0;
    row_open <= 1'b0;
    row_open_group <= 1'b0;
    row_count <= 8'd0;
    record_bytes <= 10'd0;
    schedule_bad <= 1'b0;
    entry_index <= 8'd0;
    entry_written <= 1'b0;
  end else begin
    if (entry_due & schedule_write_ready)
      entry_written <= 1'b1;
    if (edge_step) begin
      edge_slot <= edge_slot + 3'd1;
      if (edge_slot[1:0] == 2'd3) begin
        entry_written <= 1'b0;
        entry_index <= entry_index + 8'd1;
      end
      if (edge_valid) begin
        edge_index <= edge_index + 10'd1;
        if (edge_error)
          schedule_bad <= 1'b1;
        if (edge_word[13]) begin
          row_degree <= 5'd0;
          row_reads <= 5'd0;
          row_open <= 1'b0;
          row_open_group <= 1'b0;
          if (row_count != 8'd255)
            row_count <= row_count + 8'd1;
          record_bytes <= record_bytes + {4'd0, ({1'b0, degree_next} + 6'd23) >> 3};
        end else begin
          row_degree <= degree_next;
          row_reads <= reads_next;
          row_open <= ~edge_pairs;
          row_open_group <= edge_pairs ? row_open_group : edge_word[14];
        end
      end
    end
  end
end

// BEAT COMPLETION
wire         load_step;
wire         schedule_beat_done;
reg  [3:0]   credits;
reg          load_room;                  // the word of the next load beat is free in the ring

assign schedule_beat_done = edge_step & (edge_slot == 3'd7);
assign load_step = (state == S_LOAD) & beat_valid & (credits != 4'd0) & load_room;

// The last beat of a packet stays in beat_q until S_FINISH, which still reads its flags. The parameter beat
// stays until S_DERIVE has written it into the bank.
wire         header_stray;
wire         header_go;
wire         payload_step;
wire         finish_release;

assign header_stray = (state == S_HEADER) & beat_valid & ~beat_header;
assign header_go = header_settings_go | header_block_go | header_drop_now;
assign payload_step = (state == S_DERIVE) | schedule_beat_done | load_step | ((state == S_DISCARD) & beat_valid);
assign finish_release = (state == S_FINISH) & beat_valid & beat_end;
assign beat_done = (header_go & ~beat_end) |
                   header_stray |
                   (payload_step & ~beat_end) |
                   finish_release;

// END OF PACKET
// The last beat stays in beat_q until the outcome is written, so its flags are still at hand in S_FINISH.
wire [9:0]   schedule_beats;
wire         settings_length_bad;
wire [3:0]   settings_outcome;
wire         records_over;
wire         commit;
wire         finish_state;

assign schedule_beats = (edges_q + 10'd7) >> 3;
assign records_over = record_bytes > 10'd256;
assign settings_length_bad = ldpc_mode_q ? (beat_count != ({6'd0, schedule_beats} + 16'd1)) : (beat_count != 16'd1);
assign settings_outcome = (beat_status == 2'd1) ? OUT_DROP_LENGTH :
                          (beat_count == 16'd0) ? OUT_REJECT_FIELD :
                          field_bad_q ? OUT_REJECT_FIELD :
                          (~ldpc_mode_q & settings_length_bad) ? OUT_REJECT_FIELD :
                          (ldpc_mode_q & (settings_length_bad | schedule_bad | records_over | (row_count != {1'b0, rows_q}))) ? OUT_REJECT_SCHEDULE :
                          OUT_COMMITTED;
assign finish_state = state == S_FINISH;
assign commit = finish_state & (type_q == TYPE_SETTINGS) & (settings_outcome == OUT_COMMITTED);

// STATE
always @(posedge clk) begin
  if (!rst_n) begin
    state <= S_HEADER;
  end else begin
    case (state)
      S_HEADER: begin
        if (header_settings_go)
          state <= beat_end ? S_FINISH : S_PARAM;
        else if (header_block_go)
          state <= beat_end ? S_FINISH : S_LOAD;
        else if (header_discard)
          state <= S_DISCARD;
        else if (header_drop_now)
          state <= S_FINISH;
      end
      S_PARAM: begin
        if (beat_valid)
          state <= S_DERIVE;
      end
      S_DERIVE: begin
        if (beat_end)
          state <= S_FINISH;
        else
          state <= ldpc_mode_q & ~field_bad_q ? S_SCHEDULE : S_DISCARD;
      end
      S_SCHEDULE: begin
        if (schedule_beat_done & beat_end)
          state <= S_FINISH;
      end
      S_LOAD: begin
        if (load_step & beat_end)
          state <= (beat_status == 2'd0) ? S_LOADED : S_FINISH;
      end
      S_LOADED: begin
        if (credits == LOAD_CREDITS)
          state <= S_FINISH;
      end
      S_DISCARD: begin
        if (beat_valid & beat_end)
          state <= S_FINISH;
      end
      S_FINISH: begin
        state <= S_HEADER;
      end
      default: begin
        state <= S_HEADER;
      end
    endcase
  end
end

// CONTEXT
always @(posedge clk) begin
  if (!rst_n) begin
    tag_q <= 16'd0;
    type_q <= 4'd0;
    target_q <= 1'b0;
    outcome_q <= 4'd0;
    beat_count <= 16'd0;
    base_q <= 9'd0;
    words_q <= 9'd0;
    count_q <= 2'd0;
    allocated_q <= 1'b0;
  end else begin
    if (header_go) begin
      tag_q <= header_tag;
      type_q <= header_type;
      target_q <= header_settings_go ? free_index : committed_index;
      outcome_q <= (beat_status == 2'd2) ? OUT_DROP_TYPE :
                   ~(header_is_block | (header_type == TYPE_SETTINGS)) ? OUT_DROP_TYPE :
                   header_is_block ? header_block_outcome :
                   4'd0;
      beat_count <= 16'd0;
      base_q <= ring_head;
      words_q <= committed_words;
      count_q <= header_count;
      allocated_q <= header_block_go;
    end else if (payload_step) begin
      beat_count <= beat_count + 16'd1;
    end
    if (finish_state)
      allocated_q <= 1'b0;
  end
end

// LOAD BUS
reg  [8:0]   load_word;
reg  [8:0]   load_offset;                // word of the block that the next beat belongs to
reg  [1:0]   load_macro;
wire [1:0]   load_macro_last;
wire         load_word_done;
wire [8:0]   load_offset_next;
wire [8:0]   ring_over;                  // words of the newest block still held by the oldest ones

assign load_macro_last = (type_q == TYPE_VITERBI) ? count_q : 2'd3;
assign load_word_done = load_step & (load_macro == load_macro_last);
assign load_offset_next = load_word_done ? load_offset + 9'd1 : load_offset;
assign ring_over = ring_used[9] ? ring_used[8:0] : 9'd0;

// The room is registered from the ring count of this cycle. Frees only lower it while a block loads, so the
// registered value is never too generous, and the allocation cycle itself gives no room.
always @(posedge clk) begin
  if (!rst_n)
    load_room <= 1'b0;
  else if (header_block_go)
    load_room <= 1'b0;
  else
    load_room <= ({1'b0, load_offset_next} + {1'b0, ring_over}) < {1'b0, words_q};
end

always @(posedge clk) begin
  if (!rst_n) begin
    load_word <= 9'd0;
    load_offset <= 9'd0;
    load_macro <= 2'd0;
  end else if (header_block_go) begin
    load_word <= ring_head;
    load_offset <= 9'd0;
    load_macro <= 2'd0;
  end else if (load_step) begin
    if (load_macro == load_macro_last) begin
      load_macro <= 2'd0;
      load_word <= load_word + 9'd1;
      load_offset <= load_offset + 9'd1;
    end else begin
      load_macro <= load_macro + 2'd1;
    end
  end
end

always @(posedge clk) begin
  if (!rst_n)
    load_valid <= 1'b0;
  else
    load_valid <= load_step;
end

always @(posedge clk) begin
  if (load_step) begin
    load_address <= {load_word, load_macro};
    load_data <= beat_q;
  end
end

always @(posedge clk) begin
  if (!rst_n)
    credits <= LOAD_CREDITS;
  else
    credits <= credits - {3'd0, load_step} + load_credit;
end

// The row issue unit leaves a write edge free when load beats find none.
always @(posedge clk) begin
  if (!rst_n)
    load_blocked <= 1'b0;
  else
    load_blocked <= (state == S_LOAD) & beat_valid & (credits == 4'd0);
end

// EARLY TURBO BLOCKS
// A turbo block is pushed to the sequencer once its first L input words are in the macros, so that it can
// start beside the unload of the block before. Its TLAST check then only reports it loaded or dropped. The
// credits of the block before are all back before its header, so the count starts clean.
reg  [10:0]  written_beats;              // beats of the block written into the macros
reg  [10:0]  early_beats;                // 4 L
reg          early_pushed;
wire         early_now;
wire [7:0]   committed_length;

assign committed_length = committed_index ? turbo_window_length_1 : turbo_window_length_0;
assign early_now = (type_q == TYPE_TURBO) & allocated_q & ~early_pushed & ~early_hold &
                   ((state == S_LOAD) | (state == S_LOADED)) & (written_beats >= early_beats);

always @(posedge clk) begin
  if (!rst_n) begin
    written_beats <= 11'd0;
    early_pushed <= 1'b0;
  end else if (header_block_go) begin
    written_beats <= 11'd0;
    early_pushed <= 1'b0;
  end else begin
    written_beats <= written_beats + {7'd0, load_credit};
    if (early_now)
      early_pushed <= 1'b1;
  end
end

always @(posedge clk) begin
  if (header_block_go)
    early_beats <= {1'b0, committed_length, 2'b00};
end

// RING ALLOCATION
// A block dropped at its end is always the newest allocation, so its words go back to the head, unless it was
// pushed early: its words are then freed in order once the sequencer has abandoned it.
wire         block_good;
wire         early_drop;

assign ring_allocate = header_block_go;
assign ring_rollback = finish_state & allocated_q & (beat_status != 2'd0) & ~early_pushed;
assign block_good = finish_state & allocated_q & (beat_status == 2'd0);
assign early_drop = finish_state & allocated_q & (beat_status != 2'd0) & early_pushed;

always @(posedge clk) begin
  if (!rst_n) begin
    ring_head <= 9'd0;
    ring_used <= 10'd0;
  end else begin
    if (ring_allocate)
      ring_head <= ring_head + committed_words;
    else if (ring_rollback)
      ring_head <= base_q;
    ring_used <= ring_used +
                 (ring_allocate ? {1'b0, committed_words} : 10'd0) -
                 (ring_rollback ? {1'b0, words_q} : 10'd0) -
                 (ring_free_valid ? {1'b0, ring_free_words} : 10'd0);
  end
end

// BANK COUNTS
// A dropped block's rollback and the retire of another block of the same bank can fall in one cycle, so each
// event counts on its own.
wire         use_0;
wire         use_1;
wire         rollback_0;
wire         rollback_1;
wire         release_0;
wire         release_1;

assign use_0 = ring_allocate & ~committed_index;
assign use_1 = ring_allocate & committed_index;
assign rollback_0 = ring_rollback & ~target_q;
assign rollback_1 = ring_rollback & target_q;
assign release_0 = bank_release_valid & ~bank_release_index;
assign release_1 = bank_release_valid & bank_release_index;

always @(posedge clk) begin
  if (!rst_n) begin
    in_use_0 <= 5'd0;
    in_use_1 <= 5'd0;
    committed_valid <= 1'b0;
    committed_index <= 1'b0;
  end else begin
    in_use_0 <= in_use_0 + {4'd0, use_0} - {4'd0, rollback_0} - {4'd0, release_0};
    in_use_1 <= in_use_1 + {4'd0, use_1} - {4'd0, rollback_1} - {4'd0, release_1};
    if (commit) begin
      committed_valid <= 1'b1;
      committed_index <= target_q;
    end
  end
end

// OUTPUT ENTRIES
wire [3:0]   finish_outcome;
wire         finish_bank;

assign finish_outcome = (type_q == TYPE_SETTINGS) & (outcome_q == 4'd0) ? settings_outcome :
                        (outcome_q != 4'd0) ? outcome_q :
                        (beat_status != 2'd0) ? OUT_DROP_LENGTH :
                        4'd0;
assign finish_bank = (type_q == TYPE_SETTINGS) ? ((finish_outcome == OUT_DROP_LENGTH) ? 1'b0 : target_q) :
                     block_good ? target_q :
                     1'b0;

always @(posedge clk) begin
  if (!rst_n) begin
    retire_push <= 1'b0;
    retire_entry <= 26'd0;
    block_push <= 1'b0;
    block_entry <= 24'd0;
    block_loaded <= 1'b0;
    block_dropped <= 1'b0;
  end else begin
    retire_push <= finish_state;
    retire_entry <= {block_good | early_drop, finish_bank, type_q, finish_outcome, tag_q};
    block_push <= (block_good & ~early_pushed) | early_now;
    block_entry <= {early_now, count_q, words_q, base_q, target_q, type_q[1:0] - 2'd1};
    block_loaded <= block_good & early_pushed;
    block_dropped <= early_drop;
  end
end

// QPP MAP CONSTANTS
// g(0) = f1 + f2 and h = 2 f2, both reduced mod K, in window and offset form (v = b L + o), by restoring
// division one quotient bit a cycle, 12 cycles from the parameter beat. A block of the settings pushes at
// least 4 L beats first, so the constants are in the bank before it can be dispatched.
reg          divide_second;
reg  [2:0]   divide_bit;
reg  [13:0]  divide_value;
reg  [13:0]  divide_trial;               // L shifted to the quotient bit of the cycle
reg  [5:0]   divide_quotient;
reg  [13:0]  divide_next_value;          // 2 f2, divided second
reg  [7:0]   divide_length;
reg  [4:0]   divide_mask;
reg          divide_target;
reg  [12:0]  map_first;
wire         divide_start;
wire         divide_fits;
wire [13:0]  divide_rest;
wire [4:0]   divide_window;
wire [7:0]   divide_offset;
wire         map_write;

assign divide_start = derive_step & (derived_mode == 2'd2) & ~field_bad_q;
assign divide_fits = divide_value >= divide_trial;
assign divide_rest = divide_value - divide_trial;
assign divide_window = (divide_quotient[4:0] | {4'd0, divide_fits}) & divide_mask;
assign divide_offset = divide_fits ? divide_rest[7:0] : divide_value[7:0];
assign map_write = divide_busy & divide_second & (divide_bit == 3'd0);

always @(posedge clk) begin
  if (!rst_n) begin
    divide_busy <= 1'b0;
    divide_second <= 1'b0;
    divide_bit <= 3'd0;
  end else if (divide_start) begin
    divide_busy <= 1'b1;
    divide_second <= 1'b0;
    divide_bit <= 3'd5;
  end else if (divide_busy) begin
    divide_bit <= divide_bit - 3'd1;
    if (divide_bit == 3'd0) begin
      divide_bit <= 3'd5;
      divide_second <= 1'b1;
      divide_busy <= ~divide_second;
    end
  end
end

always @(posedge clk) begin
  if (divide_start) begin
    divide_value <= {1'b0, p_f1} + {1'b0, p_f2};
    divide_trial <= {1'b0, window_length_q, 5'd0};
    divide_quotient <= 6'd0;
    divide_next_value <= {p_f2, 1'b0};
    divide_length <= window_length_q;
    divide_mask <= window_mask;
    divide_target <= target_q;
  end else if (divide_busy) begin
    divide_trial <= (divide_bit == 3'd0) ? {1'b0, divide_length, 5'd0} : {1'b0, divide_trial[13:1]};
    if (divide_fits) begin
      divide_value <= divide_rest;
      divide_quotient[divide_bit] <= 1'b1;
    end
    if (divide_bit == 3'd0) begin
      map_first <= {divide_offset, divide_window};
      divide_value <= divide_next_value;
      divide_quotient <= 6'd0;
    end
  end
end

// SETTINGS BANKS
wire [46:0]  bank_parameters;

assign bank_parameters = beat_q[46:0];

settings_bank u_bank_0 (
  .clk                 (clk),
  .rst_n               (rst_n),
  .write_parameters    (write_bank_0),
  .parameters          (bank_parameters),
  .expected_beats_in   (derived_beats),
  .ring_words_in       (derived_ring),
  .window_log2_in      (window_log2_q),
  .window_length_in    (window_length_q),
  .square_in           (square_product_q & window_mask),
  .write_map           (map_write & ~divide_target),
  .map_in              ({divide_offset, divide_window, map_first}),
  .write_fit           (commit & ~target_q),
  .fit_in              (two_request_q & (record_bytes <= 10'd128)),
  .mode                (mode_0),
  .expected_beats      (expected_beats_0),
  .ring_words          (ring_words_0),
  .ldpc_columns        (ldpc_columns_0),
  .ldpc_rows           (ldpc_rows_0),
  .ldpc_output_columns (ldpc_output_columns_0),
  .ldpc_edges          (ldpc_edges_0),
  .ldpc_max_iterations (ldpc_max_iterations_0),
  .ldpc_offset         (ldpc_offset_0),
  .ldpc_early_stop     (ldpc_early_stop_0),
  .ldpc_two_slots      (ldpc_two_slots_0),
  .turbo_f1            (turbo_f1_0),
  .turbo_f2            (turbo_f2_0),
  .turbo_iterations    (turbo_iterations_0),
  .turbo_window_log2   (turbo_window_log2_0),
  .turbo_window_length (turbo_window_length_0),
  .turbo_square        (turbo_square_0),
  .turbo_map           (turbo_map_0),
  .viterbi_length      (viterbi_length_0),
  .viterbi_wrap        (viterbi_wrap_0),
  .viterbi_rate_third  (viterbi_rate_third_0),
  .viterbi_g0          (viterbi_g0_0),
  .viterbi_g1          (viterbi_g1_0),
  .viterbi_g2          (viterbi_g2_0)
);

settings_bank u_bank_1 (
  .clk                 (clk),
  .rst_n               (rst_n),
  .write_parameters    (write_bank_1),
  .parameters          (bank_parameters),
  .expected_beats_in   (derived_beats),
  .ring_words_in       (derived_ring),
  .window_log2_in      (window_log2_q),
  .window_length_in    (window_length_q),
  .square_in           (square_product_q & window_mask),
  .write_map           (map_write & divide_target),
  .map_in              ({divide_offset, divide_window, map_first}),
  .write_fit           (commit & target_q),
  .fit_in              (two_request_q & (record_bytes <= 10'd128)),
  .mode                (mode_1),
  .expected_beats      (expected_beats_1),
  .ring_words          (ring_words_1),
  .ldpc_columns        (ldpc_columns_1),
  .ldpc_rows           (ldpc_rows_1),
  .ldpc_output_columns (ldpc_output_columns_1),
  .ldpc_edges          (ldpc_edges_1),
  .ldpc_max_iterations (ldpc_max_iterations_1),
  .ldpc_offset         (ldpc_offset_1),
  .ldpc_early_stop     (ldpc_early_stop_1),
  .ldpc_two_slots      (ldpc_two_slots_1),
  .turbo_f1            (turbo_f1_1),
  .turbo_f2            (turbo_f2_1),
  .turbo_iterations    (turbo_iterations_1),
  .turbo_window_log2   (turbo_window_log2_1),
  .turbo_window_length (turbo_window_length_1),
  .turbo_square        (turbo_square_1),
  .turbo_map           (turbo_map_1),
  .viterbi_length      (viterbi_length_1),
  .viterbi_wrap        (viterbi_wrap_1),
  .viterbi_rate_third  (viterbi_rate_third_1),
  .viterbi_g0          (viterbi_g0_1),
  .viterbi_g1          (viterbi_g1_1),
  .viterbi_g2          (viterbi_g2_1)
);

assign bank_mode_0 = mode_0;
assign bank_mode_1 = mode_1;

endmodule
