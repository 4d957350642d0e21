// Two-entry register slice on the decoded-bit stream, between the bank's packer and the m_bits pins.
module stream_slice (
  input  wire        clk,
  input  wire        rst_n,

  // FROM THE BANK
  input  wire [63:0] in_data,
  input  wire        in_last,
  input  wire        in_valid,
  output reg         in_ready,       // an entry is free

  // TO THE PINS
  output wire [63:0] out_data,
  output wire        out_last,
  output reg         out_valid,
  input  wire        out_ready
);

// The slice is a two-entry queue with registered pointers. out_ready reaches only the pointer and
// count registers, and the pins take the entry that the read pointer selects. A slice that holds its
// output register instead fans out_ready to every data bit, which the pin's budget cannot carry
// across the top's clock tree.
reg  [63:0] data_0;
reg  [63:0] data_1;
reg         last_0;
reg         last_1;
reg         write_pointer;
reg         read_pointer;
reg  [1:0]  count;

wire        push = in_valid & in_ready;
wire        pop = out_valid & out_ready;
wire [1:0]  count_next = count + {1'b0, push} - {1'b0, pop};

// POINTERS AND FLAGS
always @(posedge clk) begin
  if (!rst_n) begin
    write_pointer <= 1'b0;
    read_pointer <= 1'b0;
    count <= 2'd0;
    in_ready <= 1'b1;
    out_valid <= 1'b0;
  end else begin
    write_pointer <= write_pointer ^ push;
    read_pointer <= read_pointer ^ pop;
    count <= count_next;
    in_ready <= count_next != 2'd2;
    out_valid <= count_next != 2'd0;
  end
end

// ENTRIES
// The TLAST flags are reset so that m_bits_tlast is known from reset on; the data need not be.
always @(posedge clk) begin
  if (push & ~write_pointer)
    data_0 <= in_data;
  if (push & write_pointer)
    data_1 <= in_data;
end

always @(posedge clk) begin
  if (!rst_n) begin
    last_0 <= 1'b0;
    last_1 <= 1'b0;
  end else begin
    if (push & ~write_pointer)
      last_0 <= in_last;
    if (push & write_pointer)
      last_1 <= in_last;
  end
end

assign out_data = read_pointer ? data_1 : data_0;
assign out_last = read_pointer ? last_1 : last_0;

endmodule
