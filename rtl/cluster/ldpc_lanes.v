// LDPC check-node lanes of a cluster with their shared slot control, Q FIFO and record streams.
module ldpc_lanes #(
  parameter LANES = 16
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               test_mode,
  input  wire               enable,          // LDPC mode
  // input register contents
  input  wire               in_valid,
  input  wire               in_first,
  input  wire               in_last,
  input  wire               in_slot,
  input  wire [3:0]         in_info,
  input  wire [LANES*8-1:0] in_llr,
  input  wire               record_valid,
  input  wire               record_first,
  input  wire               record_last,
  input  wire [LANES*8-1:0] record_data,
  // next values of the output registers
  output wire               out_valid,
  output wire               out_first,
  output wire               out_last,
  output wire               out_slot,
  output wire [LANES*8-1:0] out_llr,
  output wire               out_record_valid,
  output wire               out_record_first,
  output wire               out_record_last,
  output wire [LANES*8-1:0] out_record,
  output wire               row_valid,
  output wire               row_pass
);

// SLOT TRACKING AT THE Q STAGE
reg         in_row;
reg  [4:0]  edge_count;
reg         use_buffer;
reg         row_buffer;
reg  [2:0]  row_offset;
wire        slot;
wire [4:0]  q_edge;
wire        q_buffer;

assign slot = enable & (in_first | in_row);
assign q_edge = in_first ? 5'd0 : edge_count;
assign q_buffer = in_first ? use_buffer : row_buffer;

always @(posedge clk) begin
  if (!rst_n) begin
    in_row <= 1'b0;
    edge_count <= 5'd0;
    use_buffer <= 1'b0;
    row_buffer <= 1'b0;
    row_offset <= 3'd0;
  end else if (slot) begin
    in_row <= ~in_last;
    edge_count <= q_edge + {4'd0, in_valid};
    if (in_first) begin
      use_buffer <= ~use_buffer;
      row_buffer <= use_buffer;
      row_offset <= in_info[2:0];
    end
  end
end

// RECORD BUFFER FILL
reg  [2:0]  byte_count;
reg         fill_buffer;
wire [2:0]  byte_index;
wire        byte_valid;

assign byte_valid = enable & record_valid;
assign byte_index = record_first ? 3'd0 : byte_count;

always @(posedge clk) begin
  if (!rst_n) begin
    byte_count <= 3'd0;
    fill_buffer <= 1'b0;
  end else if (byte_valid) begin
    byte_count <= byte_index + 3'd1;
    if (record_last)
      fill_buffer <= ~fill_buffer;
  end
end

// TRACKER STAGE
reg         track_slot;
reg         track_valid;
reg         track_first;
reg         track_last;
reg         track_side;
reg  [4:0]  track_edge;
reg  [2:0]  track_offset;
wire        track_final;

always @(posedge clk) begin
  if (!rst_n) begin
    track_slot <= 1'b0;
    track_valid <= 1'b0;
    track_first <= 1'b0;
    track_last <= 1'b0;
  end else begin
    track_slot <= slot;
    track_valid <= slot & in_valid;
    track_first <= slot & in_first;
    track_last <= slot & in_last;
  end
end

always @(posedge clk) begin
  if (slot) begin
    track_side <= in_slot;
    track_edge <= q_edge;
    track_offset <= in_first ? in_info[2:0] : row_offset;
  end
end

assign track_final = track_slot & track_last;

// SLOT FIFO
// Every slot of a row, bubbles included, returns D + 2 cycles after it entered, so the slot pattern is
// queued here while the lanes keep only valid edges. The head entry is read a cycle ahead into registers,
// because its bits steer all lanes; an entry is read at least two cycles after its write.
reg  [3:0]  slot_entry [0:31];
reg  [4:0]  slot_write;
reg  [4:0]  slot_read;
reg         emitting;
reg         emit_valid;
reg         emit_first;
reg         emit_last;
reg         emit_side;
reg  [4:0]  emit_count;
wire [4:0]  emit_edge;
wire        emitting_next;
wire [4:0]  slot_read_next;
wire [3:0]  head_next;

always @(posedge clk) begin
  if (track_slot)
    slot_entry[slot_write] <= {track_side, track_last, track_first, track_valid};
end

assign emitting_next = track_final | (emitting & ~emit_last);
assign slot_read_next = slot_read + {4'd0, emitting};
assign head_next = slot_entry[slot_read_next];
assign emit_edge = emit_first ? 5'd0 : emit_count;

always @(posedge clk) begin
  if (!rst_n) begin
    slot_write <= 5'd0;
    slot_read <= 5'd0;
    emitting <= 1'b0;
    emit_valid <= 1'b0;
    emit_first <= 1'b0;
    emit_last <= 1'b0;
    emit_side <= 1'b0;
    emit_count <= 5'd0;
  end else begin
    if (track_slot)
      slot_write <= slot_write + 5'd1;
    slot_read <= slot_read_next;
    emitting <= emitting_next;
    emit_valid <= emitting_next & head_next[0];
    emit_first <= emitting_next & head_next[1];
    emit_last <= emitting_next & head_next[2];
    emit_side <= emitting_next & head_next[3];
    if (emitting)
      emit_count <= emit_edge + {4'd0, emit_valid};
  end
end

// NEW RECORD BYTES
reg  [2:0]  record_left;
reg         record_start;
wire [5:0]  record_bits;

assign record_bits = 6'd16 + {1'b0, track_edge} + {5'd0, track_valid};

always @(posedge clk) begin
  if (!rst_n) begin
    record_left <= 3'd0;
    record_start <= 1'b0;
  end else if (track_final) begin
    record_left <= record_bits[5:3] + {2'b00, |record_bits[2:0]};
    record_start <= 1'b1;
  end else if (record_left != 3'd0) begin
    record_left <= record_left - 3'd1;
    record_start <= 1'b0;
  end
end

assign out_record_valid = (record_left != 3'd0);
assign out_record_first = record_start;
assign out_record_last = (record_left == 3'd1);

// LANES
wire [LANES*10-1:0] q_entries;
wire [LANES*10-1:0] q_head;
wire [LANES-1:0]    lane_parity;
wire [LANES-1:0]    lane_changed;

q_fifo #(.WIDTH(LANES*10), .DEPTH(24)) u_q_fifo (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .test_mode (test_mode),
  .push      (track_valid),
  .push_data (q_entries),
  .pop       (emit_valid),
  .pop_next  (emitting_next & head_next[0]),
  .head      (q_head)
);

genvar lane;
generate
  for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
    wire row_parity_unused;
    wire row_changed_unused;

    check_node u_check_node (
      .clk          (clk),
      .rst_n        (rst_n),
      .byte_valid   (byte_valid),
      .byte_in      (record_data[lane*8 +: 8]),
      .byte_index   (byte_index),
      .byte_buffer  (fill_buffer),
      .q_enable     (slot),
      .llr          (in_llr[lane*8 +: 8]),
      .q_edge       (q_edge),
      .q_buffer     (q_buffer),
      .q_entry      (q_entries[lane*10 +: 10]),
      .track_valid  (track_valid),
      .track_first  (track_first),
      .track_final  (track_final),
      .track_edge   (track_edge),
      .offset       (track_offset),
      .emit_valid   (emit_valid),
      .emit_first   (emit_first),
      .emit_edge    (emit_edge),
      .emit_entry   (q_head[lane*10 +: 10]),
      .llr_new      (out_llr[lane*8 +: 8]),
      .row_parity   (row_parity_unused),
      .row_changed  (row_changed_unused),
      .parity_now   (lane_parity[lane]),
      .changed_now  (lane_changed[lane]),
      .record_byte  (out_record[lane*8 +: 8]),
      .record_shift (record_left != 3'd0)
    );
  end
endgenerate

// RETURN SIDEBAND AND ROW RESULT
assign out_valid = emit_valid;
assign out_first = emit_first;
assign out_last = emit_last;
assign out_slot = emit_side;
assign row_valid = emit_last;
assign row_pass = ~|lane_parity & ~|lane_changed;

endmodule
