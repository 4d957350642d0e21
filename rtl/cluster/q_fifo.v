// Q FIFO of all lanes of a cluster, one clock-gated entry per write pointer value.
module q_fifo #(
  parameter WIDTH = 160,
  parameter DEPTH = 24
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             test_mode,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  input  wire             pop_next,       // pop in the next cycle
  output wire [WIDTH-1:0] head
);

reg  [4:0]       write_pointer;
reg  [4:0]       read_pointer;
wire [4:0]       next_read;
wire [4:0]       read_after;
wire [4:0]       after_next;
reg  [4:0]       head_pointer;
reg  [WIDTH-1:0] head_q;
wire [WIDTH-1:0] entry [0:DEPTH-1];

// POINTERS
always @(posedge clk) begin
  if (!rst_n) begin
    write_pointer <= 5'd0;
    read_pointer <= 5'd0;
  end else begin
    if (push)
      write_pointer <= (write_pointer == DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
    if (pop)
      read_pointer <= next_read;
  end
end

// ENTRIES
genvar e;
generate
  for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
    wire             entry_clk;
    reg [WIDTH-1:0]  entry_q;

    clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (push & (write_pointer == e)),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always @(posedge entry_clk)
      entry_q <= push_data;

    assign entry[e] = entry_q;
  end
endgenerate

// HEAD REGISTER
// The head is read ahead into a register, so that the entry select is off the path behind the pop. The
// entry pointer of that read is itself a register, because the pop of the next cycle is known a cycle
// early. An entry written at the edge that makes it the head goes to the register directly.
assign next_read = (read_pointer == DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
assign read_after = pop ? next_read : read_pointer;
assign after_next = (read_after == DEPTH - 1) ? 5'd0 : read_after + 5'd1;

always @(posedge clk) begin
  if (!rst_n)
    head_pointer <= 5'd0;
  else
    head_pointer <= pop_next ? after_next : read_after;
end

always @(posedge clk) begin
  if (push & (write_pointer == head_pointer))
    head_q <= push_data;
  else
    head_q <= entry[head_pointer];
end

assign head = head_q;

endmodule
