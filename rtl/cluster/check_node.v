// Offset min-sum check-node datapath of one lane, with its record buffers and new record.
module check_node (
  input  wire        clk,
  input  wire        rst_n,
  // record bytes of the coming rows
  input  wire        byte_valid,
  input  wire [7:0]  byte_in,
  input  wire [2:0]  byte_index,
  input  wire        byte_buffer,
  // Q stage, one slot a cycle
  input  wire        q_enable,        // a slot of a row is in the input register
  input  wire [7:0]  llr,
  input  wire [4:0]  q_edge,          // edge index of the slot in its row
  input  wire        q_buffer,        // record buffer of the row
  output reg  [9:0]  q_entry,         // sign of L, Q
  // minimum tracker, one cycle behind the Q stage
  input  wire        track_valid,     // the Q register holds an edge
  input  wire        track_first,     // ... the first of its row
  input  wire        track_final,     // the Q register holds the row's last slot
  input  wire [4:0]  track_edge,
  input  wire [2:0]  offset,
  // emission, one slot a cycle
  input  wire        emit_valid,
  input  wire        emit_first,
  input  wire [4:0]  emit_edge,
  input  wire [9:0]  emit_entry,      // sign of L, Q from the lane's FIFO
  output wire [7:0]  llr_new,
  output reg         row_parity,      // signs of the row's L_new so far
  output reg         row_changed,     // some L_new changed sign
  output wire        parity_now,      // with this slot
  output wire        changed_now,
  output wire [7:0]  record_byte,
  input  wire        record_shift
);

wire [39:0] buffer_0;
wire [39:0] buffer_1;
wire [39:0] buffer;
wire [31:0] old_signs;
wire [4:0]  old_min1;
wire [4:0]  old_min2;
wire [4:0]  old_position;
wire        old_product;
wire        old_sign;
wire [4:0]  old_size;
wire [8:0]  r_old;
wire [8:0]  q_value;

reg  [4:0]  min1;
reg  [4:0]  min2;
reg  [4:0]  position;
reg         product;
reg  [19:0] signs;
wire [4:0]  size;
wire        q_sign;
wire [4:0]  base_min1;
wire [4:0]  base_min2;
wire [4:0]  base_position;
wire        base_product;
wire [19:0] base_signs;
wire [4:0]  next_min1;
wire [4:0]  next_min2;
wire [4:0]  next_position;
wire        next_product;
wire [19:0] next_signs;
wire [4:0]  final_min1;
wire [4:0]  final_min2;

reg  [4:0]  emit_min1;
reg  [4:0]  emit_min2;
reg  [4:0]  emit_position;
reg         emit_product;
reg  [39:0] record_out;
wire [8:0]  emit_q;
wire [4:0]  emit_size;
wire        emit_negative;
wire [9:0]  sum;

// RECORD BUFFERS
// Each byte has its own register and decoded enable. A variable part-select write into a memory word
// is read by synthesis as a shift by a negative amount, which the netlist simulation loses.
genvar b;
generate
  for (b = 0; b < 5; b = b + 1) begin : g_byte
    reg [7:0] byte_0;
    reg [7:0] byte_1;

    always @(posedge clk) begin
      if (byte_valid & ~byte_buffer & (byte_index == b))
        byte_0 <= byte_in;
      if (byte_valid & byte_buffer & (byte_index == b))
        byte_1 <= byte_in;
    end

    assign buffer_0[b*8 +: 8] = byte_0;
    assign buffer_1[b*8 +: 8] = byte_1;
  end
endgenerate

// Q STAGE
assign buffer = q_buffer ? buffer_1 : buffer_0;
assign old_min1 = buffer[4:0];
assign old_min2 = buffer[9:5];
assign old_position = buffer[14:10];
assign old_product = buffer[15];
assign old_signs = {12'd0, buffer[35:16]};
assign old_sign = old_product ^ old_signs[q_edge];
assign old_size = (q_edge == old_position) ? old_min2 : old_min1;
assign r_old = old_sign ? -{4'd0, old_size} : {4'd0, old_size};
assign q_value = {llr[7], llr} - r_old;

always @(posedge clk) begin
  if (q_enable)
    q_entry <= {llr[7], q_value};
end

// MINIMUM TRACKER
// A zero Q counts as positive. The first edge of a row starts from min1 = min2 = 31.
assign q_sign = q_entry[8];
assign size = (q_entry[8] ? (-q_entry[8:0] > 9'd31) : (q_entry[8:0] > 9'd31)) ? 5'd31 :
              (q_entry[8] ? -q_entry[4:0] : q_entry[4:0]);
assign base_min1 = track_first ? 5'd31 : min1;
assign base_min2 = track_first ? 5'd31 : min2;
assign base_position = track_first ? 5'd0 : position;
assign base_product = track_first ? 1'b0 : product;
assign base_signs = track_first ? 20'd0 : signs;
assign next_min1 = (track_valid & (size < base_min1)) ? size : base_min1;
assign next_min2 = ~track_valid ? base_min2 :
                   (size < base_min1) ? base_min1 :
                   (size < base_min2) ? size : base_min2;
assign next_position = (track_valid & (size < base_min1)) ? track_edge : base_position;
assign next_product = base_product ^ (track_valid & q_sign);
assign next_signs = base_signs | ({19'd0, track_valid & q_sign} << track_edge);

always @(posedge clk) begin
  if (track_valid | track_first) begin
    min1 <= next_min1;
    min2 <= next_min2;
    position <= next_position;
    product <= next_product;
    signs <= next_signs;
  end
end

// FINAL SELECT AND OFFSET
assign final_min1 = (next_min1 > {2'b00, offset}) ? next_min1 - {2'b00, offset} : 5'd0;
assign final_min2 = (next_min2 > {2'b00, offset}) ? next_min2 - {2'b00, offset} : 5'd0;

always @(posedge clk) begin
  if (track_final) begin
    emit_min1 <= final_min1;
    emit_min2 <= final_min2;
    emit_position <= next_position;
    emit_product <= next_product;
  end
end

// NEW RECORD
always @(posedge clk) begin
  if (track_final)
    record_out <= {4'd0, next_signs, next_product, next_position, final_min2, final_min1};
  else if (record_shift)
    record_out <= {8'd0, record_out[39:8]};
end

assign record_byte = record_out[7:0];

// EMISSION
assign emit_q = emit_entry[8:0];
assign emit_size = (emit_edge == emit_position) ? emit_min2 : emit_min1;
assign emit_negative = emit_product ^ emit_q[8];
assign sum = {emit_q[8], emit_q} + (emit_negative ? -{5'd0, emit_size} : {5'd0, emit_size});
assign llr_new = ~emit_valid ? 8'd0 :
                 ($signed(sum) > 10'sd127) ? 8'd127 :
                 ($signed(sum) < -10'sd127) ? 8'h81 : sum[7:0];

// ROW FLAGS
assign parity_now = (emit_first ? 1'b0 : row_parity) ^ (emit_valid & llr_new[7]);
assign changed_now = (emit_first ? 1'b0 : row_changed) | (emit_valid & (llr_new[7] != emit_entry[9]));

always @(posedge clk) begin
  if (!rst_n) begin
    row_parity <= 1'b0;
    row_changed <= 1'b0;
  end else if (emit_valid | emit_first) begin
    row_parity <= parity_now;
    row_changed <= changed_now;
  end
end

endmodule
