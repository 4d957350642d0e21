// Kernel sequencer: configuration decoder, schedule RAM, block dispatch, the three mode units and output order.
module kernel_sequencer (
  input  wire          clk,
  input  wire          rst_n,

  // PARSER
  input  wire          parse_valid,
  output wire          parse_ready,
  input  wire [127:0]  parse_data,
  input  wire          parse_header,
  input  wire          parse_end,
  input  wire [1:0]    parse_status,

  // LOAD BUS
  output wire          load_valid,
  output wire [10:0]   load_address,
  output wire [127:0]  load_data,
  input  wire [3:0]    load_credit,

  // BANK CONTROL
  output reg  [1:0]    ctrl_mode,
  output reg  [1:0]    ctrl_post_read,
  output reg  [7:0]    ctrl_post_row_0,
  output reg  [7:0]    ctrl_post_row_1,
  output reg           ctrl_post_first_group,
  output reg  [5:0]    ctrl_post_rotation_0,
  output reg  [5:0]    ctrl_post_rotation_1,
  output reg  [1:0]    ctrl_post_target,
  output reg           ctrl_post_write_back,
  output reg  [11:0]   ctrl_post_side_0,
  output reg  [11:0]   ctrl_post_side_1,
  output reg  [19:0]   ctrl_turbo_info,
  output reg  [2:0]    ctrl_check_op,
  output reg  [7:0]    ctrl_check_address,
  output reg  [2:0]    ctrl_check_side,
  output reg  [4:0]    ctrl_perm_square,
  output reg  [2:0]    ctrl_perm_windows,
  output reg           ctrl_out_valid,
  output reg           ctrl_out_op,
  output reg  [63:0]   ctrl_out_status,
  output reg  [1:0]    ctrl_out_cluster,
  output reg  [2:0]    ctrl_out_beats,
  input  wire          stat_out_taken,
  input  wire          stat_check_idle,

  // CLUSTER CONTROL (the same for every cluster but the parameter data and send)
  output reg           ctrl_param_valid,
  output reg  [3:0]    ctrl_param_select,
  output reg  [127:0]  ctrl_param_data,
  output reg  [3:0]    ctrl_send,
  input  wire [3:0]    stat_row_valid,
  input  wire [3:0]    stat_row_pass,
  input  wire [3:0]    stat_trellis_idle,
  input  wire [3:0]    stat_decisions
);

localparam KIND_LDPC    = 2'd1;
localparam KIND_TURBO   = 2'd2;
localparam KIND_VITERBI = 2'd3;

// CYCLE COUNT
// Its bit 0 is the posterior phase: a read command is taken into the output registers in even cycles. The
// bank's phase register takes the core reset at its pin, one register before this unit's reset, so the count
// restarts at 1 to stay in step with it.
reg  [11:0]  now;

always @(posedge clk) begin
  if (!rst_n)
    now <= 12'd1;
  else
    now <= now + 12'd1;
end

// STATUS INPUTS
reg          row_valid_q;
reg          row_pass_q;
reg  [3:0]   decisions_q;
reg          out_taken_q;

always @(posedge clk) begin
  if (!rst_n) begin
    row_valid_q <= 1'b0;
    row_pass_q <= 1'b0;
    decisions_q <= 4'd0;
    out_taken_q <= 1'b0;
  end else begin
    row_valid_q <= stat_row_valid[0];
    row_pass_q <= &stat_row_pass;
    decisions_q <= stat_decisions;
    out_taken_q <= stat_out_taken;
  end
end

// CONFIGURATION DECODER
wire         load_blocked;
wire         schedule_write_valid;
wire [7:0]   schedule_write_address;
wire [63:0]  schedule_write_data;
wire         schedule_write_ready;
wire         block_push;
wire [23:0]  block_entry;
wire         block_loaded;
wire         block_dropped;
wire         early_hold;
wire         block_space;
wire         retire_push;
wire [25:0]  retire_entry;
wire         retire_space;
wire         ring_free_valid;
wire [8:0]   ring_free_words;
wire         bank_release_valid;
wire         bank_release_index;

wire [1:0]   bank_mode_0;
wire [1:0]   bank_mode_1;
wire [6:0]   ldpc_columns_0;
wire [6:0]   ldpc_columns_1;
wire [6:0]   ldpc_rows_0;
wire [6:0]   ldpc_rows_1;
wire [6:0]   ldpc_output_columns_0;
wire [6:0]   ldpc_output_columns_1;
wire [9:0]   ldpc_edges_0;
wire [9:0]   ldpc_edges_1;
wire [5:0]   ldpc_max_iterations_0;
wire [5:0]   ldpc_max_iterations_1;
wire [2:0]   ldpc_offset_0;
wire [2:0]   ldpc_offset_1;
wire         ldpc_early_stop_0;
wire         ldpc_early_stop_1;
wire         ldpc_two_slots_0;
wire         ldpc_two_slots_1;
wire [12:0]  turbo_f1_0;
wire [12:0]  turbo_f1_1;
wire [12:0]  turbo_f2_0;
wire [12:0]  turbo_f2_1;
wire [3:0]   turbo_iterations_0;
wire [3:0]   turbo_iterations_1;
wire [2:0]   turbo_window_log2_0;
wire [2:0]   turbo_window_log2_1;
wire [7:0]   turbo_window_length_0;
wire [7:0]   turbo_window_length_1;
wire [4:0]   turbo_square_0;
wire [4:0]   turbo_square_1;
wire [25:0]  turbo_map_0;
wire [25:0]  turbo_map_1;
wire [8:0]   viterbi_length_0;
wire [8:0]   viterbi_length_1;
wire [7:0]   viterbi_wrap_0;
wire [7:0]   viterbi_wrap_1;
wire         viterbi_rate_third_0;
wire         viterbi_rate_third_1;
wire [6:0]   viterbi_g0_0;
wire [6:0]   viterbi_g0_1;
wire [6:0]   viterbi_g1_0;
wire [6:0]   viterbi_g1_1;
wire [6:0]   viterbi_g2_0;
wire [6:0]   viterbi_g2_1;

config_decoder u_decoder (
  .clk                    (clk),
  .rst_n                  (rst_n),
  .parse_valid            (parse_valid),
  .parse_ready            (parse_ready),
  .parse_data             (parse_data),
  .parse_header           (parse_header),
  .parse_end              (parse_end),
  .parse_status           (parse_status),
  .load_valid             (load_valid),
  .load_address           (load_address),
  .load_data              (load_data),
  .load_credit            (load_credit),
  .load_blocked           (load_blocked),
  .schedule_write_valid   (schedule_write_valid),
  .schedule_write_address (schedule_write_address),
  .schedule_write_data    (schedule_write_data),
  .schedule_write_ready   (schedule_write_ready),
  .block_push             (block_push),
  .block_entry            (block_entry),
  .block_loaded           (block_loaded),
  .block_dropped          (block_dropped),
  .early_hold             (early_hold),
  .block_space            (block_space),
  .retire_push            (retire_push),
  .retire_entry           (retire_entry),
  .retire_space           (retire_space),
  .ring_free_valid        (ring_free_valid),
  .ring_free_words        (ring_free_words),
  .bank_release_valid     (bank_release_valid),
  .bank_release_index     (bank_release_index),
  .bank_mode_0            (bank_mode_0),
  .bank_mode_1            (bank_mode_1),
  .ldpc_columns_0         (ldpc_columns_0),
  .ldpc_columns_1         (ldpc_columns_1),
  .ldpc_rows_0            (ldpc_rows_0),
  .ldpc_rows_1            (ldpc_rows_1),
  .ldpc_output_columns_0  (ldpc_output_columns_0),
  .ldpc_output_columns_1  (ldpc_output_columns_1),
  .ldpc_edges_0           (ldpc_edges_0),
  .ldpc_edges_1           (ldpc_edges_1),
  .ldpc_max_iterations_0  (ldpc_max_iterations_0),
  .ldpc_max_iterations_1  (ldpc_max_iterations_1),
  .ldpc_offset_0          (ldpc_offset_0),
  .ldpc_offset_1          (ldpc_offset_1),
  .ldpc_early_stop_0      (ldpc_early_stop_0),
  .ldpc_early_stop_1      (ldpc_early_stop_1),
  .ldpc_two_slots_0       (ldpc_two_slots_0),
  .ldpc_two_slots_1       (ldpc_two_slots_1),
  .turbo_f1_0             (turbo_f1_0),
  .turbo_f1_1             (turbo_f1_1),
  .turbo_f2_0             (turbo_f2_0),
  .turbo_f2_1             (turbo_f2_1),
  .turbo_iterations_0     (turbo_iterations_0),
  .turbo_iterations_1     (turbo_iterations_1),
  .turbo_window_log2_0    (turbo_window_log2_0),
  .turbo_window_log2_1    (turbo_window_log2_1),
  .turbo_window_length_0  (turbo_window_length_0),
  .turbo_window_length_1  (turbo_window_length_1),
  .turbo_square_0         (turbo_square_0),
  .turbo_square_1         (turbo_square_1),
  .turbo_map_0            (turbo_map_0),
  .turbo_map_1            (turbo_map_1),
  .viterbi_length_0       (viterbi_length_0),
  .viterbi_length_1       (viterbi_length_1),
  .viterbi_wrap_0         (viterbi_wrap_0),
  .viterbi_wrap_1         (viterbi_wrap_1),
  .viterbi_rate_third_0   (viterbi_rate_third_0),
  .viterbi_rate_third_1   (viterbi_rate_third_1),
  .viterbi_g0_0           (viterbi_g0_0),
  .viterbi_g0_1           (viterbi_g0_1),
  .viterbi_g1_0           (viterbi_g1_0),
  .viterbi_g1_1           (viterbi_g1_1),
  .viterbi_g2_0           (viterbi_g2_0),
  .viterbi_g2_1           (viterbi_g2_1)
);

// SCHEDULE RAM
// The row preparation reads first; a decoder write waits for a cycle without a read.
wire         schedule_read;
wire [7:0]   schedule_read_address;
wire [63:0]  schedule_data;

assign schedule_write_ready = ~schedule_read;

sram_256x64 u_schedule (
  .clk        (clk),
  .enable     (schedule_read | schedule_write_valid),
  .write      (~schedule_read & schedule_write_valid),
  .address    (schedule_read ? schedule_read_address : schedule_write_address),
  .write_data (schedule_write_data),
  .read_data  (schedule_data)
);

// BLOCK AND RETIRE QUEUES
wire         block_valid;
wire [23:0]  block_head;
wire         block_pop;
wire         retire_valid;
wire [25:0]  retire_head;
wire         retire_pop;

seq_queue #(.WIDTH(24), .DEPTH_BITS(2)) u_blocks (
  .clk       (clk),
  .rst_n     (rst_n),
  .push      (block_push),
  .push_data (block_entry),
  .pop       (block_pop),
  .valid     (block_valid),
  .head      (block_head),
  .space     (block_space)
);

seq_queue #(.WIDTH(26), .DEPTH_BITS(4)) u_retire (
  .clk       (clk),
  .rst_n     (rst_n),
  .push      (retire_push),
  .push_data (retire_entry),
  .pop       (retire_pop),
  .valid     (retire_valid),
  .head      (retire_head),
  .space     (retire_space)
);

// BLOCK AT THE HEAD AND ITS SETTINGS
// The head block is staged with its settings and output size one cycle before it can be dispatched.
wire [1:0]   queue_kind;
wire         queue_bank;
reg          staged;
reg  [23:0]  staged_entry;
wire         stage_load;
wire [1:0]   block_kind;
wire         block_bank;
wire [8:0]   block_base;
wire [8:0]   block_words;
wire [1:0]   block_count;
wire         block_early;                 // pushed before its TLAST check

assign queue_kind = block_head[1:0];
assign queue_bank = block_head[2];
assign block_kind = staged_entry[1:0];
assign block_bank = staged_entry[2];
assign block_base = staged_entry[11:3];
assign block_words = staged_entry[20:12];
assign block_count = staged_entry[22:21];
assign block_early = staged_entry[23];

reg  [6:0]   head_rows;
reg  [9:0]   head_edges;
reg  [5:0]   head_max_iterations;
reg  [2:0]   head_offset;
reg          head_early_stop;
reg  [6:0]   head_output_columns;
reg          head_two_slots;
reg  [12:0]  head_f1;
reg  [12:0]  head_f2;
reg  [3:0]   head_iterations;
reg  [2:0]   head_window_log2;
reg  [7:0]   head_window_length;
reg  [4:0]   head_square;
reg  [25:0]  head_map;
reg  [8:0]   head_length;
reg  [7:0]   head_wrap;
reg          head_rate_third;
reg  [6:0]   head_g0;
reg  [6:0]   head_g1;
reg  [6:0]   head_g2;
reg  [7:0]   head_data_beats;
reg  [2:0]   head_block_beats;

wire [7:0]   turbo_beats;
wire [8:0]   queue_length;
wire [2:0]   viterbi_block_beats;
wire [7:0]   viterbi_beats;
wire [6:0]   queue_output_columns;
wire [7:0]   queue_window_length;
wire [2:0]   queue_window_log2;

assign queue_length = queue_bank ? viterbi_length_1 : viterbi_length_0;
assign queue_output_columns = queue_bank ? ldpc_output_columns_1 : ldpc_output_columns_0;
assign queue_window_length = queue_bank ? turbo_window_length_1 : turbo_window_length_0;
assign queue_window_log2 = queue_bank ? turbo_window_log2_1 : turbo_window_log2_0;
// ceil(L W / 64) with W = 8, 16 or 32, and B times ceil(N / 64).
wire [8:0]   turbo_rounded;

assign turbo_rounded = (queue_window_log2 == 3'd5) ? {1'b0, queue_window_length} + 9'd1 :
                       (queue_window_log2 == 3'd4) ? {1'b0, queue_window_length} + 9'd3 :
                       {1'b0, queue_window_length} + 9'd7;
assign turbo_beats = (queue_window_log2 == 3'd5) ? turbo_rounded[8:1] :
                     (queue_window_log2 == 3'd4) ? {1'b0, turbo_rounded[8:2]} :
                     {2'd0, turbo_rounded[8:3]};
assign viterbi_block_beats = queue_length[8:6] + {2'd0, queue_length[5:0] != 6'd0};
assign viterbi_beats = (block_head[22:21] == 2'd0) ? {5'd0, viterbi_block_beats} :
                       (block_head[22:21] == 2'd1) ? {4'd0, viterbi_block_beats, 1'b0} :
                       (block_head[22:21] == 2'd2) ? ({4'd0, viterbi_block_beats, 1'b0} + {5'd0, viterbi_block_beats}) :
                       {3'd0, viterbi_block_beats, 2'b00};

always @(posedge clk) begin
  if (stage_load) begin
    staged_entry <= block_head;
    head_rows <= queue_bank ? ldpc_rows_1 : ldpc_rows_0;
    head_edges <= queue_bank ? ldpc_edges_1 : ldpc_edges_0;
    head_max_iterations <= queue_bank ? ldpc_max_iterations_1 : ldpc_max_iterations_0;
    head_offset <= queue_bank ? ldpc_offset_1 : ldpc_offset_0;
    head_early_stop <= queue_bank ? ldpc_early_stop_1 : ldpc_early_stop_0;
    head_output_columns <= queue_output_columns;
    head_two_slots <= queue_bank ? ldpc_two_slots_1 : ldpc_two_slots_0;
    head_f1 <= queue_bank ? turbo_f1_1 : turbo_f1_0;
    head_f2 <= queue_bank ? turbo_f2_1 : turbo_f2_0;
    head_iterations <= queue_bank ? turbo_iterations_1 : turbo_iterations_0;
    head_window_log2 <= queue_window_log2;
    head_window_length <= queue_window_length;
    head_square <= queue_bank ? turbo_square_1 : turbo_square_0;
    head_map <= queue_bank ? turbo_map_1 : turbo_map_0;
    head_length <= queue_length;
    head_wrap <= queue_bank ? viterbi_wrap_1 : viterbi_wrap_0;
    head_rate_third <= queue_bank ? viterbi_rate_third_1 : viterbi_rate_third_0;
    head_g0 <= queue_bank ? viterbi_g0_1 : viterbi_g0_0;
    head_g1 <= queue_bank ? viterbi_g1_1 : viterbi_g1_0;
    head_g2 <= queue_bank ? viterbi_g2_1 : viterbi_g2_0;
    head_block_beats <= viterbi_block_beats;
    head_data_beats <= (queue_kind == KIND_LDPC) ? {1'b0, queue_output_columns} :
                       (queue_kind == KIND_TURBO) ? turbo_beats : viterbi_beats;
  end
end

always @(posedge clk) begin
  if (!rst_n)
    staged <= 1'b0;
  else if (stage_load)
    staged <= 1'b1;
  else if (dispatch)
    staged <= 1'b0;
end

assign stage_load = block_valid & (~staged | dispatch);


// MODE UNITS
wire [1:0]   ldpc_active;
wire [1:0]   ldpc_decoded;
wire [5:0]   ldpc_iterations_0;
wire [5:0]   ldpc_iterations_1;
wire [1:0]   ldpc_parity;
wire         ldpc_unload_start;
wire         ldpc_unload_slot;
wire         ldpc_unload_allowed;
wire         ldpc_unload_issue;
wire [1:0]   ldpc_unload_words;
wire         ldpc_unload_done;
wire         ldpc_post_valid;
wire [1:0]   ldpc_post_read;
wire [7:0]   ldpc_post_row_0;
wire [7:0]   ldpc_post_row_1;
wire         ldpc_post_first_group;
wire [5:0]   ldpc_post_rotation_0;
wire [5:0]   ldpc_post_rotation_1;
wire [1:0]   ldpc_post_target;
wire         ldpc_post_write_back;
wire [11:0]  ldpc_post_side_0;
wire [11:0]  ldpc_post_side_1;
wire [2:0]   ldpc_check_op;
wire [7:0]   ldpc_check_address;
wire [2:0]   ldpc_check_side;
wire         ldpc_start;
wire         ldpc_start_slot;

seq_ldpc u_ldpc (
  .clk                  (clk),
  .rst_n                (rst_n),
  .now                  (now),
  .start_valid          (ldpc_start),
  .start_slot           (ldpc_start_slot),
  .start_bank           (block_bank),
  .start_base           (block_base),
  .start_rows           (head_rows),
  .start_edges          (head_edges),
  .start_max_iterations (head_max_iterations),
  .start_offset         (head_offset),
  .start_early_stop     (head_early_stop),
  .start_output_columns (head_output_columns),
  .active               (ldpc_active),
  .decoded              (ldpc_decoded),
  .iterations_0         (ldpc_iterations_0),
  .iterations_1         (ldpc_iterations_1),
  .parity               (ldpc_parity),
  .unload_start         (ldpc_unload_start),
  .unload_slot          (ldpc_unload_slot),
  .unload_allowed       (ldpc_unload_allowed),
  .unload_issue         (ldpc_unload_issue),
  .unload_words         (ldpc_unload_words),
  .unload_done          (ldpc_unload_done),
  .load_blocked         (load_blocked),
  .stat_row_valid       (row_valid_q),
  .stat_row_pass        (row_pass_q),
  .post_valid           (ldpc_post_valid),
  .post_read            (ldpc_post_read),
  .post_row_0           (ldpc_post_row_0),
  .post_row_1           (ldpc_post_row_1),
  .post_first_group     (ldpc_post_first_group),
  .post_rotation_0      (ldpc_post_rotation_0),
  .post_rotation_1      (ldpc_post_rotation_1),
  .post_target          (ldpc_post_target),
  .post_write_back      (ldpc_post_write_back),
  .post_side_0          (ldpc_post_side_0),
  .post_side_1          (ldpc_post_side_1),
  .check_op             (ldpc_check_op),
  .check_address        (ldpc_check_address),
  .check_side           (ldpc_check_side),
  .schedule_read        (schedule_read),
  .schedule_address     (schedule_read_address),
  .schedule_data        (schedule_data)
);

wire         turbo_start;
wire         turbo_start_ready;
wire         turbo_decoded;
wire         turbo_last_step;
wire         turbo_idle;
wire         turbo_start_loaded;
wire         turbo_start_dropped;
wire         turbo_unload_start;
wire         turbo_unload_allowed;
wire         turbo_unload_beat;
wire         turbo_unload_done;
wire         turbo_param_valid;
wire [3:0]   turbo_param_select;
wire [127:0] turbo_param_data;
wire         turbo_post_valid;
wire [1:0]   turbo_post_read;
wire [7:0]   turbo_post_row_0;
wire [7:0]   turbo_post_row_1;
wire         turbo_post_first_group;
wire [5:0]   turbo_post_rotation;
wire [1:0]   turbo_post_target;
wire [11:0]  turbo_post_side_0;
wire [19:0]  turbo_info;
wire [2:0]   turbo_check_op;
wire [7:0]   turbo_check_address;
wire [2:0]   turbo_check_side;
wire [4:0]   turbo_perm_square;
wire [2:0]   turbo_perm_windows;

seq_turbo u_turbo (
  .clk                  (clk),
  .rst_n                (rst_n),
  .now                  (now),
  .start_valid          (turbo_start),
  .start_ready          (turbo_start_ready),
  .start_base           (block_base),
  .start_length         (head_window_length),
  .start_window_log2    (head_window_log2),
  .start_f1             (head_f1),
  .start_f2             (head_f2),
  .start_iterations     (head_iterations),
  .start_square         (head_square),
  .start_map            (head_map),
  .start_loaded         (turbo_start_loaded),
  .start_dropped        (turbo_start_dropped),
  .block_loaded         (block_loaded & early_dispatched),
  .block_abandon        (block_dropped & early_dispatched),
  .decoded              (turbo_decoded),
  .last_step            (turbo_last_step),
  .idle                 (turbo_idle),
  .unload_start         (turbo_unload_start),
  .unload_allowed       (turbo_unload_allowed),
  .unload_beat          (turbo_unload_beat),
  .unload_done          (turbo_unload_done),
  .param_valid          (turbo_param_valid),
  .param_select         (turbo_param_select),
  .param_data           (turbo_param_data),
  .post_valid           (turbo_post_valid),
  .post_read            (turbo_post_read),
  .post_row_0           (turbo_post_row_0),
  .post_row_1           (turbo_post_row_1),
  .post_first_group     (turbo_post_first_group),
  .post_rotation        (turbo_post_rotation),
  .post_target          (turbo_post_target),
  .post_side_0          (turbo_post_side_0),
  .turbo_info           (turbo_info),
  .check_op             (turbo_check_op),
  .check_address        (turbo_check_address),
  .check_side           (turbo_check_side),
  .perm_square          (turbo_perm_square),
  .perm_windows         (turbo_perm_windows)
);

wire         viterbi_start;
wire         viterbi_start_ready;
wire         viterbi_decisions_sent;
wire         viterbi_run_done;
wire         viterbi_param_valid;
wire [3:0]   viterbi_param_select;
wire [127:0] viterbi_param_data;
wire         viterbi_post_valid;
wire [7:0]   viterbi_post_row;
wire         viterbi_post_group;
wire [11:0]  viterbi_post_side;

seq_viterbi u_viterbi (
  .clk               (clk),
  .rst_n             (rst_n),
  .now               (now),
  .start_valid       (viterbi_start),
  .start_ready       (viterbi_start_ready),
  .start_base        (block_base),
  .start_length      (head_length),
  .start_wrap        (head_wrap),
  .start_rate_third  (head_rate_third),
  .start_g0          (head_g0),
  .start_g1          (head_g1),
  .start_g2          (head_g2),
  .start_count       (block_count),
  .decisions_sent    (viterbi_decisions_sent),
  .run_done          (viterbi_run_done),
  .param_valid       (viterbi_param_valid),
  .param_select      (viterbi_param_select),
  .param_data        (viterbi_param_data),
  .post_valid        (viterbi_post_valid),
  .post_row          (viterbi_post_row),
  .post_group        (viterbi_post_group),
  .post_side         (viterbi_post_side)
);

// OUTPUT ORDER
wire         flight_push;
wire [30:0]  flight_entry;
wire         flight_space;
wire         flight_empty;
wire [3:0]   flight_index;
wire         posterior_mark;
wire [3:0]   posterior_index;
wire         out_valid;
wire         out_op;
wire [63:0]  out_status;
wire [1:0]   out_cluster;
wire [2:0]   out_beats;
wire [3:0]   cluster_send;

seq_output u_output (
  .clk                  (clk),
  .rst_n                (rst_n),
  .retire_valid         (retire_valid),
  .retire_entry         (retire_head),
  .retire_pop           (retire_pop),
  .flight_push          (flight_push),
  .flight_entry         (flight_entry),
  .flight_space         (flight_space),
  .flight_empty         (flight_empty),
  .flight_index         (flight_index),
  .posterior_mark       (posterior_mark),
  .posterior_index      (posterior_index),
  .ring_free_valid      (ring_free_valid),
  .ring_free_words      (ring_free_words),
  .bank_release_valid   (bank_release_valid),
  .bank_release_index   (bank_release_index),
  .ldpc_decoded         (ldpc_decoded),
  .ldpc_iterations_0    (ldpc_iterations_0),
  .ldpc_iterations_1    (ldpc_iterations_1),
  .ldpc_parity          (ldpc_parity),
  .ldpc_unload_start    (ldpc_unload_start),
  .ldpc_unload_slot     (ldpc_unload_slot),
  .ldpc_unload_allowed  (ldpc_unload_allowed),
  .ldpc_unload_issue    (ldpc_unload_issue),
  .ldpc_unload_words    (ldpc_unload_words),
  .ldpc_unload_done     (ldpc_unload_done),
  .turbo_unload_start   (turbo_unload_start),
  .turbo_unload_allowed (turbo_unload_allowed),
  .turbo_unload_beat    (turbo_unload_beat),
  .turbo_unload_done    (turbo_unload_done),
  .cluster_decisions    (decisions_q),
  .cluster_send         (cluster_send),
  .decisions_sent       (viterbi_decisions_sent),
  .out_taken            (out_taken_q),
  .out_valid            (out_valid),
  .out_op               (out_op),
  .out_status           (out_status),
  .out_cluster          (out_cluster),
  .out_beats            (out_beats)
);

// DISPATCH
// A block of another mode than the blocks in flight waits until all of them have been retired. A Viterbi
// group after turbo blocks starts once the last turbo result is written, beside the unload, because the
// unload uses only the check store and the packer.
reg  [1:0]   flight_mode;
reg  [1:0]   slot_two;                    // the LDPC codeword in each slot runs with two slots
reg  [3:0]   turbo_index;
reg  [3:0]   decode_index;                // the turbo block whose last results are on their way
reg  [3:0]   viterbi_index;
wire         mode_free;
wire         ldpc_slot_0_free;
wire         ldpc_slot_1_free;
wire         ldpc_can;
wire         dispatch;

assign mode_free = flight_empty | (flight_mode == block_kind) |
                   ((flight_mode == KIND_TURBO) & (block_kind == KIND_VITERBI) & turbo_idle);
assign ldpc_slot_0_free = ~ldpc_active[0];
assign ldpc_slot_1_free = ~ldpc_active[1];
assign ldpc_can = head_two_slots ?
                  ((ldpc_slot_0_free & (ldpc_slot_1_free | slot_two[1])) | (ldpc_slot_1_free & slot_two[0])) :
                  (ldpc_slot_0_free & ldpc_slot_1_free);
assign ldpc_start_slot = ~ldpc_slot_0_free;

assign dispatch = staged & flight_space & mode_free &
                  (((block_kind == KIND_LDPC) & ldpc_can) |
                   ((block_kind == KIND_TURBO) & turbo_start_ready) |
                   ((block_kind == KIND_VITERBI) & viterbi_start_ready));
assign block_pop = stage_load;
assign flight_push = dispatch;
assign ldpc_start = dispatch & (block_kind == KIND_LDPC);
assign turbo_start = dispatch & (block_kind == KIND_TURBO);
assign viterbi_start = dispatch & (block_kind == KIND_VITERBI);

assign flight_entry = {head_block_beats, block_count, head_iterations, head_two_slots, head_data_beats, block_words,
                       block_bank, ldpc_start_slot, block_kind};

always @(posedge clk) begin
  if (!rst_n) begin
    flight_mode <= 2'd0;
    slot_two <= 2'b00;
    turbo_index <= 4'd0;
    viterbi_index <= 4'd0;
    decode_index <= 4'd0;
  end else begin
    if (turbo_last_step)
      decode_index <= turbo_index;
    if (dispatch) begin
      flight_mode <= block_kind;
      if (block_kind == KIND_LDPC)
        slot_two[ldpc_start_slot] <= head_two_slots;
      if (block_kind == KIND_TURBO)
        turbo_index <= flight_index;
      if (block_kind == KIND_VITERBI)
        viterbi_index <= flight_index;
    end
  end
end

// EARLY TURBO BLOCK
// A block is pushed before its TLAST check only while no other such block waits for dispatch, so the reports
// below always concern one block. Its loaded or dropped report goes to the turbo unit once the block has
// been dispatched, and is kept with the block until then.
reg          early_pending;
reg          early_dispatched;
reg          early_dropped;
reg          early_waiting;
wire         early_dispatch;

assign early_dispatch = turbo_start & block_early & early_pending & ~block_loaded & ~block_dropped & ~turbo_start_dropped;
assign early_hold = early_waiting;
assign turbo_start_loaded = ~block_early | ~early_pending | block_loaded;
assign turbo_start_dropped = block_early & (early_dropped | (early_pending & block_dropped));

always @(posedge clk) begin
  if (!rst_n) begin
    early_pending <= 1'b0;
    early_dispatched <= 1'b0;
    early_dropped <= 1'b0;
    early_waiting <= 1'b0;
  end else begin
    if (block_push & block_entry[23])
      early_waiting <= 1'b1;
    else if (turbo_start & block_early)
      early_waiting <= 1'b0;
    if (block_push & block_entry[23])
      early_pending <= 1'b1;
    else if (block_loaded | block_dropped)
      early_pending <= 1'b0;
    if (early_dispatch)
      early_dispatched <= 1'b1;
    else if (block_loaded | block_dropped)
      early_dispatched <= 1'b0;
    if (block_dropped & ~early_dispatched & ~(turbo_start & block_early))
      early_dropped <= 1'b1;
    else if (turbo_start & block_early)
      early_dropped <= 1'b0;
  end
end

assign posterior_mark = turbo_decoded | viterbi_run_done;
assign posterior_index = turbo_decoded ? decode_index : viterbi_index;

// OUTPUT REGISTERS
always @(posedge clk) begin
  if (!rst_n) begin
    ctrl_mode <= 2'd0;
    ctrl_post_read <= 2'b00;
    ctrl_post_row_0 <= 8'd0;
    ctrl_post_row_1 <= 8'd0;
    ctrl_post_first_group <= 1'b0;
    ctrl_post_rotation_0 <= 6'd0;
    ctrl_post_rotation_1 <= 6'd0;
    ctrl_post_target <= 2'd0;
    ctrl_post_write_back <= 1'b0;
    ctrl_post_side_0 <= 12'd0;
    ctrl_post_side_1 <= 12'd0;
    ctrl_turbo_info <= 20'd0;
    ctrl_check_op <= 3'd0;
    ctrl_check_address <= 8'd0;
    ctrl_check_side <= 3'd0;
    ctrl_perm_square <= 5'd0;
    ctrl_perm_windows <= 3'd0;
    ctrl_out_valid <= 1'b0;
    ctrl_out_op <= 1'b0;
    ctrl_out_status <= 64'd0;
    ctrl_out_cluster <= 2'd0;
    ctrl_out_beats <= 3'd0;
    ctrl_param_valid <= 1'b0;
    ctrl_param_select <= 4'd0;
    ctrl_param_data <= 128'd0;
    ctrl_send <= 4'd0;
  end else begin
    if (dispatch)
      ctrl_mode <= block_kind;
    ctrl_perm_square <= turbo_perm_square;
    ctrl_perm_windows <= turbo_perm_windows;

    // posterior command
    if (ldpc_post_valid) begin
      ctrl_post_read <= ldpc_post_read;
      ctrl_post_row_0 <= ldpc_post_row_0;
      ctrl_post_row_1 <= ldpc_post_row_1;
      ctrl_post_first_group <= ldpc_post_first_group;
      ctrl_post_rotation_0 <= ldpc_post_rotation_0;
      ctrl_post_rotation_1 <= ldpc_post_rotation_1;
      ctrl_post_target <= ldpc_post_target;
      ctrl_post_write_back <= ldpc_post_write_back;
      ctrl_post_side_0 <= ldpc_post_side_0;
      ctrl_post_side_1 <= ldpc_post_side_1;
    end else if (viterbi_post_valid) begin
      ctrl_post_read <= viterbi_post_group ? 2'b10 : 2'b01;
      ctrl_post_row_0 <= viterbi_post_row;
      ctrl_post_row_1 <= viterbi_post_row;
      ctrl_post_first_group <= viterbi_post_group;
      ctrl_post_rotation_0 <= 6'd0;
      ctrl_post_rotation_1 <= 6'd0;
      ctrl_post_target <= 2'd0;
      ctrl_post_write_back <= 1'b0;
      ctrl_post_side_0 <= viterbi_post_side;
      ctrl_post_side_1 <= 12'd0;
    end else if (turbo_post_valid | (turbo_check_op == 3'd3) | (turbo_check_op == 3'd5)) begin
      ctrl_post_read <= turbo_post_valid ? turbo_post_read : 2'b00;
      ctrl_post_row_0 <= turbo_post_row_0;
      ctrl_post_row_1 <= turbo_post_row_1;
      ctrl_post_first_group <= turbo_post_first_group;
      ctrl_post_rotation_0 <= turbo_post_rotation;
      ctrl_post_rotation_1 <= turbo_post_rotation;
      ctrl_post_target <= turbo_post_target;
      ctrl_post_write_back <= 1'b0;
      ctrl_post_side_0 <= turbo_post_side_0;
      ctrl_post_side_1 <= 12'd0;
    end else begin
      ctrl_post_read <= 2'b00;
      ctrl_post_write_back <= 1'b0;
      ctrl_post_side_0 <= 12'd0;
      ctrl_post_side_1 <= 12'd0;
    end
    ctrl_turbo_info <= turbo_info;

    // check store command
    if (ldpc_check_op != 3'd0) begin
      ctrl_check_op <= ldpc_check_op;
      ctrl_check_address <= ldpc_check_address;
      ctrl_check_side <= ldpc_check_side;
    end else begin
      ctrl_check_op <= turbo_check_op;
      ctrl_check_address <= turbo_check_address;
      ctrl_check_side <= turbo_check_side;
    end

    // output command
    ctrl_out_valid <= out_valid;
    ctrl_out_op <= out_op;
    ctrl_out_status <= out_status;
    ctrl_out_cluster <= out_cluster;
    ctrl_out_beats <= out_beats;

    // cluster parameters and sends
    ctrl_param_valid <= viterbi_param_valid | turbo_param_valid;
    ctrl_param_select <= viterbi_param_valid ? viterbi_param_select : turbo_param_select;
    ctrl_param_data <= viterbi_param_valid ? viterbi_param_data : turbo_param_data;
    ctrl_send <= cluster_send;
  end
end

endmodule
