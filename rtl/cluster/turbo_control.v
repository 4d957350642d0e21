// Turbo step schedule of a cluster: forward and backward steps, metric stores and boundary metrics.
module turbo_control (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          test_mode,
  input  wire [3:0]    step_copy,           // the input registers hold a step: schedule, input capture, selects
  input  wire          tail_word,           // the input registers hold the tail word
  input  wire          block_start,         // turbo register 2 is written or the mode leaves turbo
  input  wire          in_slot,             // decoder
  input  wire [19:0]   in_info,
  input  wire [127:0]  in_post,
  input  wire [127:0]  in_items,
  input  wire [7:0]    window_length,       // L of the parameter set that the tail word names
  input  wire          holds_first,         // this cluster holds window 0
  input  wire          holds_last,          // this cluster holds window W - 1
  // candidate and branch stages
  output wire          candidate_enable,
  output wire [319:0]  window_candidate,
  output wire [351:0]  window_difference,
  output wire          branch_enable,
  output wire          backward,            // the candidates are of a backward step
  // ACS array
  output wire          step_next,
  output reg  [3:0]    source_early,        // sources of the step in stage 1, for the ACS two cycles later
  output wire          park_next,
  output wire [767:0]  initial_metric,
  input  wire [767:0]  active_metric,
  input  wire [767:0]  parked_metric,
  input  wire [767:0]  read_metric,
  // extrinsic unit
  output wire          result_step,         // a backward step reads beta in this cycle
  output wire [219:0]  result_side,
  output wire [767:0]  alpha,               // alpha of that step, one cycle later
  // survivor macros
  output wire          survivor_enable,
  output wire          survivor_write,
  output wire [7:0]    survivor_address,
  output wire [95:0]   survivor_write_data,
  input  wire [95:0]   survivor_read_data,
  output wire          busy
);

localparam [3:0] SOURCE_ACTIVE  = 4'b0010;
localparam [3:0] SOURCE_PARKED  = 4'b0100;
localparam [3:0] SOURCE_INITIAL = 4'b1000;
localparam [2:0] SLOT_ALPHA     = 3'd4;
localparam [1:0] FILL_READ      = 2'd0;
localparam [1:0] FILL_ZERO      = 2'd1;
localparam [1:0] FILL_KNOWN     = 2'd2;
localparam [1:0] FILL_TAIL      = 2'd3;
localparam [95:0] KNOWN_STATE   = {84'd0, 12'd1024};

wire step_in = step_copy[0];

// HALF-ITERATION OPENING
// A step that finds no half-iteration active opens one. The turbo registers are written at the start of every
// block, so the first opening of each decoder after that write starts the block's first iteration, in which
// every saved boundary is unknown.
reg        half_active;
reg  [1:0] decoder_started;
wire       open = step_in & ~half_active;
wire       first_open = open & ~decoder_started[in_slot];

always @(posedge clk) begin
  if (!rst_n)
    decoder_started <= 2'b00;
  else if (block_start)
    decoder_started <= 2'b00;
  else if (open)
    decoder_started[in_slot] <= 1'b1;
end

// HALF-ITERATION STATE
// The half-iteration ends with its last backward step. A new block's register write also ends one that a
// dropped block left open.
reg        decoder;
reg        first_iteration;
reg        final_half;                      // the block's last half-iteration: no boundary is saved or fetched
reg  [7:0] length;
reg        first_window;
reg        last_window;
reg  [1:0] parity_slot;                     // per decoder, which of slots 0 and 3 takes sub-block 0
wire [1:0] last_sub_block;
wire [5:0] last_final;                      // last step of the last sub-block
wire       half_end;

assign last_sub_block = length[7:6] - {1'b0, length[5:0] == 6'd0};
assign last_final = length[5:0] - 6'd1;

always @(posedge clk) begin
  if (!rst_n) begin
    half_active <= 1'b0;
    parity_slot <= 2'b00;
  end else if (open) begin
    half_active <= 1'b1;
    parity_slot[in_slot] <= ~first_open & ~parity_slot[in_slot];
  end else if (half_end | block_start) begin
    half_active <= 1'b0;
  end
end

always @(posedge clk) begin
  if (open) begin
    decoder <= in_slot;
    first_iteration <= first_open;
    final_half <= in_info[18];
    length <= window_length;
    first_window <= holds_first;
    last_window <= holds_last;
  end
end

// TAIL
// The tail word comes at least four cycles before the last forward step of its half, and its beta is ready
// four cycles after it.
wire [95:0] tail_beta;
reg  [3:0]  tail_delay;
wire        tail_ready = tail_delay[3];

turbo_tail u_tail (
  .clk      (clk),
  .rst_n    (rst_n),
  .start    (tail_word),
  .tail_llr (in_slot ? in_post[95:48] : in_post[47:0]),
  .beta     (tail_beta)
);

always @(posedge clk) begin
  if (!rst_n)
    tail_delay <= 4'd0;
  else
    tail_delay <= {tail_delay[2:0], tail_word};
end

// FORWARD STEPS
// Step t of the window is step t mod 64 of sub-block t div 64. Even sub-blocks use rows in step order,
// odd ones in reverse, so that a forward pass writes each row just after the backward pass has read it. The
// count is cleared when a half-iteration ends, so the opening step finds it at zero.
reg  [7:0] forward_count;
wire [5:0] forward_row = forward_count[6] ? ~forward_count[5:0] : forward_count[5:0];

always @(posedge clk) begin
  if (!rst_n) begin
    forward_count <= 8'd0;
  end else if (half_end | block_start) begin
    forward_count <= 8'd0;
  end else if (step_in) begin
    forward_count <= forward_count + 8'd1;
  end
end

// BACKWARD STEPS
// A backward step takes a cycle whose input register holds no step, three cycles ahead of its ACS cycle.
// Pass p runs once sub-block p has all its forward inputs and the initial metrics of the pass are held.
reg  [1:0] pass;
reg  [5:0] pass_step;
reg        passes_done;
reg        initial_ready;
reg  [2:0] initial_owner;                   // 0 window start alpha, p + 1 pass p
wire       pass_inputs = (pass == last_sub_block) ? (forward_count == length) : (forward_count[7:6] > pass);
wire       pass_initial = (pass_step != 6'd0) | (initial_ready & (initial_owner == {1'b0, pass} + 3'd1));
wire       backward_go = half_active & ~step_in & ~passes_done & pass_inputs & pass_initial;
wire [5:0] pass_final = (pass == last_sub_block) ? last_final : 6'd63;
wire       pass_end = (pass_step == pass_final);
wire [5:0] backward_index = pass_final - pass_step;
wire [5:0] backward_row = pass[0] ? ~backward_index : backward_index;

always @(posedge clk) begin
  if (!rst_n) begin
    pass <= 2'd0;
    pass_step <= 6'd0;
    passes_done <= 1'b1;
  end else if (open) begin
    pass <= 2'd0;
    pass_step <= 6'd0;
    passes_done <= 1'b0;
  end else if (block_start) begin
    passes_done <= 1'b1;
  end else if (backward_go) begin
    pass_step <= pass_end ? 6'd0 : pass_step + 6'd1;
    if (pass_end) begin
      pass <= pass + 2'd1;
      passes_done <= (pass == last_sub_block);
    end
  end
end

assign half_end = backward_go & pass_end & (pass == last_sub_block);

// INPUT STORE
// Macro 3 keeps each forward step's inputs for its backward step: Ls, V = Ls + La, Lp and the info.
wire [255:0] input_row;
wire [255:0] stored_row;
wire [71:0]  forward_sum;

genvar w;
generate
  for (w = 0; w < 8; w = w + 1) begin : g_input
    assign forward_sum[w*9 +: 9] = {in_items[16*w + 7], in_items[16*w +: 8]} + {in_items[16*w + 15], in_items[16*w + 8 +: 8]};
    assign input_row[w*8 +: 8] = in_items[16*w +: 8];
    assign input_row[136 + w*8 +: 8] = in_post[64 + w*8 +: 8];
  end
endgenerate

assign input_row[135:64] = forward_sum;
assign input_row[219:200] = in_info;
assign input_row[255:220] = 36'd0;

sram_64x256 u_input_store (
  .clk        (clk),
  .enable     (step_in | backward_go),
  .write      (step_in),
  .address    (step_in ? forward_row : backward_row),
  .write_data (input_row),
  .read_data  (stored_row)
);

// STEP PIPELINE
// Stage 1 forms the candidates, stage 2 the branch metrics, stage 3 is the ACS cycle.
reg         forward_1;
reg         backward_1;
reg         forward_2;
reg         backward_2;
reg         forward_3;
reg         backward_3;
reg         initial_1;
reg         initial_2;
reg         initial_3;
reg         end_1;
reg         end_2;
reg         end_3;
reg  [1:0]  pass_1;
reg  [1:0]  pass_2;
reg  [1:0]  pass_3;
reg  [5:0]  row_1;
reg  [5:0]  row_2;
reg  [5:0]  row_3;
reg  [135:0] forward_input;
reg  [63:0]  forward_select;            // copies of forward_1, one for each candidate and difference
wire [319:0] forward_candidate;
wire [319:0] stored_candidate;
wire [351:0] forward_difference;
wire         forward_clk;
wire [351:0] stored_difference;
reg  [219:0] side_2;
reg  [219:0] side_3;

always @(posedge clk) begin
  if (!rst_n) begin
    forward_1 <= 1'b0;
    backward_1 <= 1'b0;
    forward_2 <= 1'b0;
    backward_2 <= 1'b0;
    forward_3 <= 1'b0;
    backward_3 <= 1'b0;
  end else begin
    forward_1 <= step_in;
    backward_1 <= backward_go;
    forward_2 <= forward_1;
    backward_2 <= backward_1;
    forward_3 <= forward_2;
    backward_3 <= backward_2;
  end
end

always @(posedge clk) begin
  initial_1 <= initial_0;
  end_1 <= backward_go & pass_end;
  pass_1 <= pass;
  row_1 <= step_in ? forward_row : backward_row;
  initial_2 <= initial_1;
  end_2 <= end_1;
  pass_2 <= pass_1;
  row_2 <= row_1;
  initial_3 <= initial_2;
  end_3 <= end_2;
  pass_3 <= pass_2;
  row_3 <= row_2;
  forward_select <= {{32{step_copy[3]}}, {32{step_copy[2]}}};
  if (backward_1)
    side_2 <= stored_row[219:0];
  if (backward_2)
    side_3 <= side_2;
end

assign candidate_enable = forward_1 | backward_1;
clock_gate u_forward_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (step_copy[1]),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (forward_clk)
);

always @(posedge forward_clk)
  forward_input <= {input_row[199:136], forward_sum};

// Forward candidates come from the registered inputs, backward ones from the input store. The select
// follows both, so its copies drive only the last mux.
turbo_candidates u_forward_candidates (
  .window_sum    (forward_input[71:0]),
  .window_parity (forward_input[135:72]),
  .candidate     (forward_candidate),
  .difference    (forward_difference)
);

turbo_candidates u_stored_candidates (
  .window_sum    (stored_row[135:64]),
  .window_parity (stored_row[199:136]),
  .candidate     (stored_candidate),
  .difference    (stored_difference)
);

generate
  for (w = 0; w < 8; w = w + 1) begin : g_candidate
    genvar k;
    for (k = 0; k < 4; k = k + 1) begin : g_label
      assign window_candidate[w*40 + k*10 +: 10] = forward_select[w*8 + k] ? forward_candidate[w*40 + k*10 +: 10] :
                                                                           stored_candidate[w*40 + k*10 +: 10];
      assign window_difference[w*44 + k*11 +: 11] = forward_select[w*8 + 4 + k] ? forward_difference[w*44 + k*11 +: 11] :
                                                                                 stored_difference[w*44 + k*11 +: 11];
    end
  end
endgenerate

assign branch_enable = forward_2 | backward_2;
assign backward = backward_1;

// METRIC SOURCES
// The active metrics hold the context of the last step. A step of the other context reads the parked
// metrics, and the active ones are parked while their context is still needed: the forward metrics until
// the half-iteration ends, a backward pass until its last step. The sources are decided when a step is
// scheduled, against the step ahead in stage 1, so that the ACS array copies them through two registers.
reg        last_forward;
reg        last_live;
reg        park_1;
reg        park_2;
wire       initial_0 = step_in ? (forward_count == 8'd0) : (pass_step == 6'd0);
wire       previous_forward = (forward_1 | backward_1) ? forward_1 : last_forward;
wire       previous_live = (forward_1 | backward_1) ? (forward_1 | ~end_1) : last_live;

always @(posedge clk) begin
  if (!rst_n) begin
    last_forward <= 1'b0;
    last_live <= 1'b0;
  end else if (block_start) begin
    last_live <= 1'b0;
  end else begin
    last_forward <= previous_forward;
    last_live <= previous_live;
  end
end

always @(posedge clk) begin
  if (!rst_n) begin
    source_early <= 4'd0;
    park_1 <= 1'b0;
    park_2 <= 1'b0;
  end else begin
    if (initial_0)
      source_early <= SOURCE_INITIAL;
    else if (step_in == previous_forward)
      source_early <= SOURCE_ACTIVE;
    else
      source_early <= SOURCE_PARKED;
    park_1 <= (step_in | backward_go) & (initial_0 | (step_in != previous_forward)) & previous_live;
    park_2 <= park_1;
  end
end

assign step_next = forward_2 | backward_2;
assign park_next = park_2;

// FORWARD METRIC STORE
// Macros 0 to 2 hold alpha of a step in state order. Forward positions of the array are bit-reversed.
wire [767:0] alpha_row;

generate
  for (w = 0; w < 8; w = w + 1) begin : g_alpha
    genvar s;
    for (s = 0; s < 8; s = s + 1) begin : g_state
      localparam POSITION = (s % 2) * 4 + (s / 2 % 2) * 2 + s / 4;
      assign alpha_row[(w*8+s)*12 +: 12] = read_metric[(w*8+POSITION)*12 +: 12];
    end
  end
endgenerate

genvar m;
generate
  for (m = 0; m < 3; m = m + 1) begin : g_alpha_store
    sram_64x256 u_alpha_store (
      .clk        (clk),
      .enable     (forward_3 | backward_3),
      .write      (forward_3),
      .address    (row_3),
      .write_data (alpha_row[m*256 +: 256]),
      .read_data  (alpha[m*256 +: 256])
    );
  end
endgenerate

assign result_step = backward_3;
assign result_side = side_3;

// BOUNDARY METRICS
// The survivor macros keep, for each decoder, window and boundary, 64 bits in macro 0 and 32 in macro 1 at
// address {decoder, slot, window}. Slots 0 and 3 hold beta at the start of sub-block 0 (alternate
// iterations, so the last pass still reads the previous one), 1 and 2 beta at the start of sub-blocks 1
// and 2, and 4 the alpha that ends the window.
wire [767:0] save_metric;
reg          save_busy;
reg  [2:0]   save_window;
reg  [2:0]   save_slot;
reg          save_decoder;
reg  [7:0]   save_load;                 // copies of the capture enable, one for each window
reg  [7:0]   save_parked;               // copies of the capture select
reg  [2:0]   save_slot_next;
reg          fill_busy;
reg  [2:0]   fill_window;
reg  [2:0]   fill_owner;
reg          fill_decoder;
reg          fill_pending;
reg  [2:0]   fill_next;
reg  [1:0]   drain_state;               // 0 none, 1 final beta, 2 window end alpha
reg          drain_decoder;
reg  [2:0]   drain_slot;
reg          fill_write;
reg  [2:0]   fill_write_window;
reg  [1:0]   fill_write_kind;
wire         pass_save;
wire         drain_save;
wire         fill_op;
wire         save_step;
wire [2:0]   fill_slot;
wire [2:0]   fill_source_window;
wire [1:0]   fill_kind;
wire [95:0]  fill_data;
wire [767:0] initial_clear;

// SAVES
// The result of a pass is in the active metrics in the cycle after its last step, so its capture is
// decided in the ACS cycle of that step. The last pass stays in the active metrics and the window end alpha
// in the parked ones until the next half-iteration's first forward and backward steps, so both are captured
// from there once the save before them is written. The slot and decoder of the last pass are kept, because
// the next half-iteration may open before the captures.
assign pass_save = backward_3 & end_3 & (pass_3 != last_sub_block) & ~final_half;
assign drain_save = (drain_state != 2'd0) & ~save_busy & ~save_load[0];

always @(*) begin
  if (drain_save)
    save_slot_next = (drain_state == 2'd2) ? SLOT_ALPHA : drain_slot;
  else if (pass_3 == 2'd0)
    save_slot_next = parity_slot[decoder] ? 3'd3 : 3'd0;
  else
    save_slot_next = {1'b0, pass_3};
end

always @(posedge clk) begin
  if (!rst_n) begin
    save_load <= 8'd0;
  end else begin
    save_load <= {8{pass_save | drain_save}};
  end
end

always @(posedge clk) begin
  save_parked <= {8{drain_save & (drain_state == 2'd2)}};
  if (pass_save | drain_save) begin
    save_slot <= save_slot_next;
    save_decoder <= drain_save ? drain_decoder : decoder;
  end
end

generate
  for (w = 0; w < 8; w = w + 1) begin : g_save
    wire       save_clk;
    reg [95:0] window_q;

    clock_gate u_save_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (save_load[w]),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .gated_clk (save_clk)
    );

    always @(posedge save_clk)
      window_q <= save_parked[w] ? parked_metric[w*96 +: 96] : active_metric[w*96 +: 96];

    assign save_metric[w*96 +: 96] = window_q;
  end
endgenerate

// Fills take the survivor port first, because the next forward step or pass waits for them.
assign save_step = save_busy & ~fill_busy;

always @(posedge clk) begin
  if (!rst_n) begin
    save_busy <= 1'b0;
    save_window <= 3'd0;
  end else if (save_load[0]) begin
    save_busy <= 1'b1;
    save_window <= 3'd0;
  end else if (save_step) begin
    save_window <= save_window + 3'd1;
    save_busy <= (save_window != 3'd7);
  end
end

always @(posedge clk) begin
  if (!rst_n) begin
    drain_state <= 2'd0;
  end else if (backward_3 & end_3 & (pass_3 == last_sub_block) & ~final_half) begin
    drain_state <= 2'd1;
  end else if (drain_save) begin
    drain_state <= (drain_state == 2'd2) ? 2'd0 : 2'd2;
  end
end

always @(posedge clk) begin
  if (backward_3 & end_3 & (pass_3 == last_sub_block)) begin
    drain_decoder <= decoder;
    drain_slot <= (last_sub_block == 2'd0) ? (parity_slot[decoder] ? 3'd3 : 3'd0) : {1'b0, last_sub_block};
  end
end

// FILLS
// The initial metrics of the next reader, one window a cycle. The first step of each pass and of the forward
// pass starts the fill for the next one, and the first step of the last pass prefetches the window start
// alpha of the other decoder for the next half-iteration, except in the block's last half-iteration.
always @(posedge clk) begin
  if (!rst_n) begin
    fill_pending <= 1'b0;
    fill_next <= 3'd0;
  end else if ((forward_3 | backward_3) & initial_3 & ~(backward_3 & (pass_3 == last_sub_block) & final_half)) begin
    fill_pending <= 1'b1;
    fill_next <= forward_3 ? 3'd1 : ((pass_3 == last_sub_block) ? 3'd0 : {1'b0, pass_3} + 3'd2);
  end else if (fill_pending & ~fill_busy) begin
    fill_pending <= 1'b0;
  end
end

always @(posedge clk) begin
  if (!rst_n) begin
    fill_busy <= 1'b0;
    fill_window <= 3'd0;
  end else if (fill_pending & ~fill_busy) begin
    fill_busy <= 1'b1;
    fill_window <= 3'd0;
  end else if (fill_op) begin
    fill_window <= fill_window + 3'd1;
    fill_busy <= (fill_window != 3'd7);
  end
end

always @(posedge clk) begin
  if (fill_pending & ~fill_busy) begin
    fill_owner <= fill_next;
    fill_decoder <= (fill_next == 3'd0) ? ~decoder : decoder;
  end
end

assign fill_op = fill_busy;

// Window w starts from the alpha that window w - 1 ended with, window 0 of the block from the known
// state. The last pass of window w starts from sub-block 0 of window w + 1, window W - 1 from the tail.
// Boundaries with the windows of other clusters are taken as unknown.
assign fill_kind = (fill_owner == 3'd0) ? ((fill_window == 3'd0) ? (first_window ? FILL_KNOWN : FILL_ZERO) : FILL_READ) :
                   ((fill_owner == {1'b0, last_sub_block} + 3'd1) & (fill_window == 3'd7)) ?
                     (last_window ? FILL_TAIL : FILL_ZERO) :
                   first_iteration ? FILL_ZERO : FILL_READ;
assign fill_slot = (fill_owner == 3'd0) ? SLOT_ALPHA :
                   (fill_owner == {1'b0, last_sub_block} + 3'd1) ? (parity_slot[decoder] ? 3'd0 : 3'd3) :
                   fill_owner;
assign fill_source_window = (fill_owner == 3'd0) ? fill_window - 3'd1 :
                            (fill_owner == {1'b0, last_sub_block} + 3'd1) ? fill_window + 3'd1 : fill_window;

always @(posedge clk) begin
  if (!rst_n) begin
    fill_write <= 1'b0;
  end else begin
    fill_write <= fill_op;
  end
end

always @(posedge clk) begin
  fill_write_window <= fill_window;
  fill_write_kind <= fill_kind;
end

assign fill_data = (fill_write_kind == FILL_READ) ? survivor_read_data :
                   (fill_write_kind == FILL_KNOWN) ? KNOWN_STATE :
                   (fill_write_kind == FILL_TAIL) ? tail_beta : 96'd0;

assign survivor_enable = save_step | (fill_op & (fill_kind == FILL_READ));
assign survivor_write = save_step;
assign survivor_address = save_step ? {1'b0, save_decoder, save_slot, save_window} :
                                      {1'b0, fill_decoder, fill_slot, fill_source_window};
assign survivor_write_data = save_metric[save_window*96 +: 96];

// INITIAL METRICS
// The first iteration's opening step clears them at once, with window 0 of the block in the known state.
// A tail beta that is ready after the last pass's fill replaces window 7 of it.
wire [767:0] initial_q;
wire         tail_load;

assign initial_clear = {672'd0, holds_first ? KNOWN_STATE : 96'd0};
assign tail_load = tail_ready & last_window & initial_ready & (initial_owner == {1'b0, last_sub_block} + 3'd1);

generate
  for (w = 0; w < 8; w = w + 1) begin : g_initial
    wire       initial_clk;
    wire       window_tail;
    reg [95:0] window_q;

    assign window_tail = (w == 7) & tail_load;

    clock_gate u_initial_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (first_open | (fill_write & (fill_write_window == w)) | window_tail),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .gated_clk (initial_clk)
    );

    always @(posedge initial_clk)
      window_q <= first_open ? initial_clear[w*96 +: 96] : (window_tail ? tail_beta : fill_data);

    assign initial_q[w*96 +: 96] = window_q;
  end
endgenerate

always @(posedge clk) begin
  if (!rst_n) begin
    initial_ready <= 1'b0;
    initial_owner <= 3'd0;
  end else if (open) begin
    initial_ready <= 1'b1;
    initial_owner <= 3'd0;
  end else if ((forward_3 | backward_3) & initial_3) begin
    initial_ready <= 1'b0;
  end else if (fill_write & (fill_write_window == 3'd7)) begin
    initial_ready <= 1'b1;
    initial_owner <= fill_owner;
  end
end

assign initial_metric = initial_q;

// The saves and fills that follow a half-iteration's last backward step are not counted, because they run
// beside the next half-iteration.
assign busy = half_active | step_copy[0] | tail_word | forward_1 | backward_1 | forward_2 | backward_2 | forward_3 | backward_3;

endmodule
