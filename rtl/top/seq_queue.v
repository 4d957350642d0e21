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

always @(posedge clk) begin
  if (!rst_n) begin
    read_pointer <= {DEPTH_BITS{1'b0}};
    write_pointer <= {DEPTH_BITS{1'b0}};
    count <= {(DEPTH_BITS + 1){1'b0}};
  end else begin
    if (push)
      write_pointer <= write_pointer + 1'b1;
    if (pop & valid)
      read_pointer <= read_pointer + 1'b1;
    if (push & ~(pop & valid))
      count <= count + 1'b1;
    else if (~push & (pop & valid))
      count <= count - 1'b1;
  end
end

always @(posedge clk) begin
  if (push)
    entry[write_pointer] <= push_data;
end

assign valid = count != {(DEPTH_BITS + 1){1'b0}};
assign head = entry[read_pointer];
assign space = count != DEPTH[DEPTH_BITS:0];

endmodule
