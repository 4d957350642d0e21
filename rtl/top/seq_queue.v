// Small register queue with a count, for the sequencer's block and retire entries.
module seq_queue #(
  parameter WIDTH = 8,
  parameter DEPTH_BITS = 2
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             valid,
  output wire [WIDTH-1:0] head,
  output wire             space       // at least one entry free
);

localparam DEPTH = 1 << DEPTH_BITS;

reg [WIDTH-1:0]      entry [0:DEPTH-1];
reg [DEPTH_BITS-1:0] read_pointer;
reg [DEPTH_BITS-1:0] write_pointer;
reg [DEPTH_BITS:0]   count;
reg                  valid_q;
reg [WIDTH-1:0]      head_q;
wire                 take;
wire [DEPTH_BITS:0]  count_next;

assign take = pop & valid_q;
assign count_next = count + {{DEPTH_BITS{1'b0}}, push} - {{DEPTH_BITS{1'b0}}, take};

always @(posedge clk) begin
  if (!rst_n) begin
    read_pointer <= {DEPTH_BITS{1'b0}};
    write_pointer <= {DEPTH_BITS{1'b0}};
    count <= {(DEPTH_BITS + 1){1'b0}};
    valid_q <= 1'b0;
  end else begin
    if (push)
      write_pointer <= write_pointer + 1'b1;
    if (take)
      read_pointer <= read_pointer + 1'b1;
    count <= count_next;
    valid_q <= count_next != {(DEPTH_BITS + 1){1'b0}};
  end
end

always @(posedge clk) begin
  if (push)
    entry[write_pointer] <= push_data;
end

// HEAD REGISTER
// A copy of the head entry, so that a pop only enables a register instead of steering a multiplexer. A push
// into a queue that is empty, or empties behind the pop, goes straight into it.
always @(posedge clk) begin
  if (take)
    head_q <= (count == {{DEPTH_BITS{1'b0}}, 1'b1}) ? push_data : entry[read_pointer + 1'b1];
  else if (~valid_q)
    head_q <= push_data;
end

assign valid = valid_q;
assign head = head_q;
assign space = count != DEPTH[DEPTH_BITS:0];

endmodule
