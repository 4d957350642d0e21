// Last row of a codeword that touched each block column: row number mod 8 and read index.
module seq_column_table (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         clear,                  // a codeword starts in the slot
  input  wire         retire,                 // a row of the slot was picked
  input  wire [2:0]   retire_serial,          // row number mod 8 that leaves the hazard window

  input  wire [6:0]   read_serial_column_0,   // address of the valid and serial fields
  input  wire [6:0]   read_serial_column_1,
  input  wire [6:0]   read_index_column_0,    // the same address, for the index field
  input  wire [6:0]   read_index_column_1,
  output wire         read_valid_0,
  output wire         read_valid_1,
  output wire [2:0]   read_serial_0,
  output wire [2:0]   read_serial_1,
  output wire [3:0]   read_index_0,
  output wire [3:0]   read_index_1,

  input  wire         write_0,
  input  wire [6:0]   write_column_0,
  input  wire         write_1,
  input  wire [6:0]   write_column_1,
  input  wire [2:0]   write_serial,
  input  wire [3:0]   write_index_0,
  input  wire [3:0]   write_index_1
);

reg [127:0] valid;
reg [2:0]   serial [0:127];
reg [3:0]   index [0:127];

// RETIRE
// A row picked at edge P clears the entries of the row five back at edge P + 2. An entry is read
// correctly up to seven rows after its writer, so the clear only has to come before the picked row's
// successors look up.
reg         retire_q;
reg [2:0]   retire_serial_q;

always @(posedge clk) begin
  if (!rst_n)
    retire_q <= 1'b0;
  else
    retire_q <= retire;
end

always @(posedge clk) begin
  retire_serial_q <= retire_serial;
end

// VALID BITS
// An entry stays valid for the four rows after its writer only, so three bits of the row number
// tell its distance without aliasing.
integer i;

always @(posedge clk) begin
  if (!rst_n)
    valid <= 128'd0;
  else if (clear)
    valid <= 128'd0;
  else begin
    for (i = 0; i < 128; i = i + 1) begin
      if ((write_0 & (write_column_0 == i)) | (write_1 & (write_column_1 == i)))
        valid[i] <= 1'b1;
      else if (retire_q & (serial[i] == retire_serial_q))
        valid[i] <= 1'b0;
    end
  end
end

// ENTRIES
// Entries are read only where their valid bit is set, so they need no reset.
always @(posedge clk) begin
  if (write_0) begin
    serial[write_column_0] <= write_serial;
    index[write_column_0] <= write_index_0;
  end
  if (write_1) begin
    serial[write_column_1] <= write_serial;
    index[write_column_1] <= write_index_1;
  end
end

assign read_valid_0 = valid[read_serial_column_0];
assign read_valid_1 = valid[read_serial_column_1];
assign read_serial_0 = serial[read_serial_column_0];
assign read_serial_1 = serial[read_serial_column_1];
assign read_index_0 = index[read_index_column_0];
assign read_index_1 = index[read_index_column_1];

endmodule
