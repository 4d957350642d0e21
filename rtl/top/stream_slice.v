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
reg  [64:0] entry_0;
reg  [64:0] entry_1;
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
always @(posedge clk) begin
  if (push & ~write_pointer)
    entry_0 <= {in_last, in_data};
  if (push & write_pointer)
    entry_1 <= {in_last, in_data};
end

assign {out_last, out_data} = read_pointer ? entry_1 : entry_0;

endmodule
