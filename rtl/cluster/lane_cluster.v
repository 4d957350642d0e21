// Lane cluster: the check-node lanes, the trellis array and their port registers.
module lane_cluster #(
  parameter LANES = 16
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               test_mode,
  input  wire [5:0]         scan_in,
  output wire [5:0]         scan_out,
  // posterior and message buses from the bank
  input  wire [LANES*8-1:0] post_in,
  input  wire               post_in_valid,
  input  wire               post_in_first,
  input  wire               post_in_last,
  input  wire               post_in_slot,
  input  wire [19:0]        post_in_info,
  input  wire [LANES*8-1:0] msg_in,
  input  wire               msg_in_valid,
  input  wire               msg_in_first,
  input  wire               msg_in_last,
  // return buses to the bank
  output reg  [LANES*8-1:0] post_out,
  output reg                post_out_valid,
  output reg                post_out_first,
  output reg                post_out_last,
  output reg                post_out_slot,
  output reg  [LANES*8-1:0] msg_out,
  output reg                msg_out_valid,
  output reg                msg_out_first,
  output reg                msg_out_last,
  output reg  [17:0]        msg_out_info,
  // sequencer
  input  wire [1:0]         ctrl_mode,
  input  wire               ctrl_param_valid,
  input  wire [3:0]         ctrl_param_select,
  input  wire [31:0]        ctrl_param_data,
  input  wire               ctrl_send,
  output reg                stat_row_valid,
  output reg                stat_row_pass,
  output reg                stat_trellis_idle,
  output reg                stat_decisions
);

localparam MODE_LDPC    = 2'd1;
localparam MODE_TURBO   = 2'd2;
localparam MODE_VITERBI = 2'd3;

// Scan chains are stitched after placement.
assign scan_out = 6'd0;

// RESET REGISTERS
// The reset port is registered like every other port, in one copy for each group of logic, so that no
// path runs from the pin into the whole cluster.
reg reset_port_n;
reg reset_ldpc_n;
reg reset_trellis_n;
reg reset_acs_n;

always @(posedge clk) begin
  reset_port_n <= rst_n;
  reset_ldpc_n <= rst_n;
  reset_trellis_n <= rst_n;
  reset_acs_n <= rst_n;
end

// INPUT REGISTERS
reg  [LANES*8-1:0] post_in_q;
reg                post_in_valid_q;
reg                post_in_first_q;
reg                post_in_last_q;
reg                post_in_slot_q;
reg  [19:0]        post_in_info_q;
reg  [LANES*8-1:0] msg_in_q;
reg                msg_in_valid_q;
reg                msg_in_first_q;
reg                msg_in_last_q;
reg  [1:0]         mode_q;
reg  [2:0]         turbo_q;          // decoded copies of the mode for the trellis units
reg  [3:0]         turbo_step_q;     // the input registers hold a turbo step, one copy per use
reg                turbo_tail_q;     // the input registers hold a turbo tail word
reg                turbo_leave_q;    // the mode has left turbo: a half-iteration still open is closed
reg                param_valid_q;
reg  [3:0]         param_select_q;
reg  [31:0]        param_data_q;
reg                send_q;

always @(posedge clk) begin
  if (!reset_port_n) begin
    post_in_valid_q <= 1'b0;
    post_in_first_q <= 1'b0;
    post_in_last_q <= 1'b0;
    msg_in_valid_q <= 1'b0;
    msg_in_first_q <= 1'b0;
    msg_in_last_q <= 1'b0;
    mode_q <= 2'd0;
    turbo_q <= 3'd0;
    turbo_step_q <= 4'd0;
    turbo_tail_q <= 1'b0;
    turbo_leave_q <= 1'b0;
    param_valid_q <= 1'b0;
    send_q <= 1'b0;
  end else begin
    post_in_valid_q <= post_in_valid;
    post_in_first_q <= post_in_first;
    post_in_last_q <= post_in_last;
    msg_in_valid_q <= msg_in_valid;
    msg_in_first_q <= msg_in_first;
    msg_in_last_q <= msg_in_last;
    mode_q <= ctrl_mode;
    turbo_q <= {3{ctrl_mode == MODE_TURBO}};
    turbo_step_q <= {4{post_in_valid & (ctrl_mode == MODE_TURBO) & ~post_in_info[19]}};
    turbo_tail_q <= post_in_valid & (ctrl_mode == MODE_TURBO) & post_in_info[19];
    turbo_leave_q <= turbo_q[0] & (ctrl_mode != MODE_TURBO);
    param_valid_q <= ctrl_param_valid;
    send_q <= ctrl_send;
  end
end

// Data and sideband fields carry no reset, because the valid bits above qualify them.
always @(posedge clk) begin
  post_in_q <= post_in;
  post_in_slot_q <= post_in_slot;
  post_in_info_q <= post_in_info;
  msg_in_q <= msg_in;
  param_select_q <= ctrl_param_select;
  param_data_q <= ctrl_param_data;
end

// PARAMETER REGISTERS
// Set s, register 0: N [8:0], W [23:16], a block in this cluster [24]. Register 1: rate [0], g0 [14:8],
// g1 [22:16], g2 [30:24]. Register 2: turbo L [7:0], log2 W [10:8]. Register 3: this cluster holds window 0 [0],
// window W - 1 [1].
reg  [8:0]  length_q [0:1];
reg         block_q [0:1];      // this cluster has a block in the group
reg  [7:0]  wrap_q [0:1];
reg         rate_q [0:1];
reg  [20:0] generator_q [0:1];
// The turbo registers have one set, because a half-iteration is opened by a step, whose info carries no set.
reg  [7:0]  turbo_length_q;
reg         holds_first_q;
reg         holds_last_q;

always @(posedge clk) begin
  if (!reset_port_n) begin
    turbo_length_q <= 8'd0;
    holds_first_q <= 1'b0;
    holds_last_q <= 1'b0;
  end else if (param_valid_q) begin
    if (param_select_q[2:0] == 3'd2)
      turbo_length_q <= param_data_q[7:0];
    if (param_select_q[2:0] == 3'd3) begin
      holds_first_q <= param_data_q[0];
      holds_last_q <= param_data_q[1];
    end
  end
end

always @(posedge clk) begin
  if (!reset_port_n) begin
    length_q[0] <= 9'd0;
    length_q[1] <= 9'd0;
    wrap_q[0] <= 8'd0;
    wrap_q[1] <= 8'd0;
    block_q[0] <= 1'b0;
    block_q[1] <= 1'b0;
    rate_q[0] <= 1'b0;
    rate_q[1] <= 1'b0;
    generator_q[0] <= 21'd0;
    generator_q[1] <= 21'd0;
  end else if (param_valid_q) begin
    if (param_select_q[2:0] == 3'd0) begin
      length_q[param_select_q[3]] <= param_data_q[8:0];
      wrap_q[param_select_q[3]] <= param_data_q[23:16];
      block_q[param_select_q[3]] <= param_data_q[24];
    end
    if (param_select_q[2:0] == 3'd1) begin
      rate_q[param_select_q[3]] <= param_data_q[0];
      generator_q[param_select_q[3]] <= {param_data_q[30:24], param_data_q[22:16], param_data_q[14:8]};
    end
  end
end

// LDPC LANES
wire               ldpc_valid;
wire               ldpc_first;
wire               ldpc_last;
wire               ldpc_slot;
wire [LANES*8-1:0] ldpc_llr;
wire               record_valid;
wire               record_first;
wire               record_last;
wire [LANES*8-1:0] record_data;
wire               row_valid;
wire               row_pass;

ldpc_lanes #(.LANES(LANES)) u_ldpc (
  .clk              (clk),
  .rst_n            (reset_ldpc_n),
  .scan_en          (scan_en),
  .test_mode        (test_mode),
  .enable           (mode_q == MODE_LDPC),
  .in_valid         (post_in_valid_q),
  .in_first         (post_in_first_q),
  .in_last          (post_in_last_q),
  .in_slot          (post_in_slot_q),
  .in_info          (post_in_info_q[3:0]),
  .in_llr           (post_in_q),
  .record_valid     (msg_in_valid_q),
  .record_first     (msg_in_first_q),
  .record_last      (msg_in_last_q),
  .record_data      (msg_in_q),
  .out_valid        (ldpc_valid),
  .out_first        (ldpc_first),
  .out_last         (ldpc_last),
  .out_slot         (ldpc_slot),
  .out_llr          (ldpc_llr),
  .out_record_valid (record_valid),
  .out_record_first (record_first),
  .out_record_last  (record_last),
  .out_record       (record_data),
  .row_valid        (row_valid),
  .row_pass         (row_pass)
);

// VITERBI FEED
wire        turbo_mode = turbo_q[0];
wire        step_valid;
wire [23:0] step_llr;
wire        step_first;
wire        step_last;
wire        step_slot;
wire        step_rate;
wire [20:0] step_generator;
viterbi_feed u_feed (
  .clk        (clk),
  .rst_n      (reset_trellis_n),
  .word_valid (post_in_valid_q & (mode_q == MODE_VITERBI)),
  .word       (post_in_q),
  .word_first (post_in_first_q),
  .word_last  (post_in_last_q),
  .word_slot  (post_in_slot_q),
  .word_start (post_in_info_q[2:0]),
  .word_count (post_in_info_q[6:3]),
  .word_rate  (rate_q[post_in_slot_q]),
  .word_generator (generator_q[post_in_slot_q]),
  .step_valid (step_valid),
  .step_llr   (step_llr),
  .step_first (step_first),
  .step_last  (step_last),
  .step_slot  (step_slot),
  .step_rate  (step_rate),
  .step_generator (step_generator)
);

// VITERBI STEP PIPELINE
// Candidates in the cycle after the feed, branch metrics one later, then the ACS cycle.
reg         branch_valid;
reg         branch_first;
reg         branch_last;
reg         branch_slot;
reg         acs_step;
reg         acs_first;
reg         acs_last;
reg         acs_slot;
reg         done_valid;
reg         done_first;
reg         done_last;
reg         done_slot;
reg         run_slot;

always @(posedge clk) begin
  if (!reset_trellis_n) begin
    branch_valid <= 1'b0;
    acs_step <= 1'b0;
    done_valid <= 1'b0;
  end else begin
    branch_valid <= step_valid;
    acs_step <= branch_valid;
    done_valid <= acs_step;
  end
end

always @(posedge clk) begin
  branch_first <= step_first;
  branch_last <= step_last;
  branch_slot <= step_slot;
  acs_first <= branch_first;
  acs_last <= branch_last;
  acs_slot <= branch_slot;
  done_first <= acs_first;
  done_last <= acs_last;
  done_slot <= acs_slot;
  if (done_valid & done_last)
    run_slot <= done_slot;
end

// TURBO CONTROL
wire         turbo_candidate;
wire [319:0] turbo_window_candidate;
wire [351:0] turbo_window_difference;
wire         turbo_branch;
wire         turbo_backward;
wire         turbo_step_next;
wire [3:0]   turbo_source_early;
wire         turbo_park_next;
wire [767:0] initial_metric;
wire [767:0] metric;
wire [767:0] parked;
wire [767:0] read_metric;
wire         result_step;
wire [219:0] result_side;
wire [767:0] alpha;
wire         boundary_enable;
wire         boundary_write;
wire [7:0]   boundary_address;
wire [95:0]  boundary_write_data;
wire [95:0]  boundary_read_data;
wire         turbo_busy;

turbo_control u_turbo (
  .clk                 (clk),
  .rst_n               (reset_trellis_n),
  .scan_en             (scan_en),
  .test_mode           (test_mode),
  .step_copy           (turbo_step_q),
  .tail_word           (turbo_tail_q),
  .block_start         ((param_valid_q & (param_select_q[2:0] == 3'd2)) | turbo_leave_q),
  .in_slot             (post_in_slot_q),
  .in_info             (post_in_info_q),
  .in_post             (post_in_q),
  .in_items            (msg_in_q),
  .window_length       (turbo_length_q),
  .holds_first         (holds_first_q),
  .holds_last          (holds_last_q),
  .candidate_enable    (turbo_candidate),
  .window_candidate    (turbo_window_candidate),
  .window_difference   (turbo_window_difference),
  .branch_enable       (turbo_branch),
  .backward            (turbo_backward),
  .step_next           (turbo_step_next),
  .source_early        (turbo_source_early),
  .park_next           (turbo_park_next),
  .initial_metric      (initial_metric),
  .active_metric       (metric),
  .parked_metric       (parked),
  .read_metric         (read_metric),
  .result_step         (result_step),
  .result_side         (result_side),
  .alpha               (alpha),
  .survivor_enable     (boundary_enable),
  .survivor_write      (boundary_write),
  .survivor_address    (boundary_address),
  .survivor_write_data (boundary_write_data),
  .survivor_read_data  (boundary_read_data),
  .busy                (turbo_busy)
);

// BRANCH METRICS AND ACS
wire [LANES*124-1:0] branch;
wire [LANES*4-1:0]   decision;

branch_metric #(.LANES(LANES)) u_branch (
  .clk              (clk),
  .rst_n            (reset_trellis_n),
  .scan_en          (scan_en),
  .test_mode        (test_mode),
  .candidate_enable (turbo_mode ? turbo_candidate : step_valid),
  .turbo            (turbo_q[1]),
  .backward         (turbo_backward),
  .rate_third       (step_rate),
  .code_llr         (step_llr),
  .window_candidate (turbo_window_candidate),
  .window_difference (turbo_window_difference),
  .generator        (step_generator),
  .branch_enable    (turbo_mode ? turbo_branch : branch_valid),
  .branch           (branch)
);

acs_array #(.LANES(LANES)) u_acs (
  .clk            (clk),
  .rst_n          (reset_acs_n),
  .scan_en        (scan_en),
  .test_mode      (test_mode),
  .step_next      (turbo_mode ? turbo_step_next : branch_valid),
  .source_early   (turbo_mode ? turbo_source_early : {3'b000, ~step_first}),
  .park_next      (turbo_mode & turbo_park_next),
  .initial_metric (initial_metric),
  .branch_metric  (branch),
  .metric         (metric),
  .parked         (parked),
  .read_metric    (read_metric),
  .decision       (decision)
);

// EXTRINSIC VALUES
wire         result_valid;
wire [127:0] result_items;
wire [17:0]  result_info;

turbo_extrinsic #(.WINDOWS(LANES/2)) u_extrinsic (
  .clk          (clk),
  .rst_n        (reset_trellis_n),
  .scan_en      (scan_en),
  .test_mode    (test_mode),
  .step         (result_step),
  .beta         (read_metric),
  .side         (result_side),
  .alpha        (alpha),
  .result_valid (result_valid),
  .result_items (result_items),
  .result_info  (result_info)
);

// BEST STATE AND TRACEBACK
wire        best_valid;
wire [5:0]  best;
wire        beat_valid;
wire [63:0] beat;
wire        beat_first;
wire        beat_last;
wire        held;
wire        traceback_idle;

best_state u_best (
  .clk     (clk),
  .rst_n   (reset_trellis_n),
  .capture (done_valid & done_last),
  .metric  (metric),
  .valid   (best_valid),
  .state   (best)
);

viterbi_traceback u_traceback (
  .clk              (clk),
  .rst_n            (reset_trellis_n),
  .scan_en          (scan_en),
  .test_mode        (test_mode),
  .step_done        (done_valid),
  .step_first       (done_first),
  .step_last        (done_last),
  .step_slot        (done_slot),
  .decision         (decision),
  .best_valid       (best_valid & block_q[run_slot]),
  .best             (best),
  .length           (length_q[run_slot]),
  .wrap             (wrap_q[run_slot]),
  .send             (send_q),
  .beat_valid       (beat_valid),
  .beat             (beat),
  .beat_first       (beat_first),
  .beat_last        (beat_last),
  .held             (held),
  .idle             (traceback_idle),
  .turbo            (turbo_q[2]),
  .turbo_enable     (boundary_enable),
  .turbo_write      (boundary_write),
  .turbo_address    (boundary_address),
  .turbo_write_data (boundary_write_data),
  .turbo_read_data  (boundary_read_data)
);

// OUTPUT REGISTERS
always @(posedge clk) begin
  if (!reset_port_n) begin
    post_out_valid <= 1'b0;
    post_out_first <= 1'b0;
    post_out_last <= 1'b0;
    msg_out_valid <= 1'b0;
    msg_out_first <= 1'b0;
    msg_out_last <= 1'b0;
    stat_row_valid <= 1'b0;
    stat_row_pass <= 1'b0;
    stat_trellis_idle <= 1'b1;
    stat_decisions <= 1'b0;
  end else begin
    post_out_valid <= ldpc_valid | beat_valid;
    post_out_first <= ldpc_first | beat_first;
    post_out_last <= ldpc_last | beat_last;
    msg_out_valid <= record_valid | result_valid;
    msg_out_first <= record_valid & record_first;
    msg_out_last <= record_valid & record_last;
    stat_row_valid <= row_valid;
    stat_row_pass <= row_valid & row_pass;
    stat_trellis_idle <= ~step_valid & ~branch_valid & ~acs_step & ~done_valid & ~best_valid & traceback_idle &
                         ~(post_in_valid_q & (mode_q == MODE_VITERBI)) & ~turbo_busy & ~result_valid;
    stat_decisions <= held;
  end
end

always @(posedge clk) begin
  post_out <= beat_valid ? {{LANES*8-64{1'b0}}, beat} : ldpc_llr;
  post_out_slot <= ldpc_slot;
  msg_out <= result_valid ? result_items : record_data;
  msg_out_info <= result_info;
end

endmodule
