// Last row of a codeword that touched each block column: row serial number and read index.
module seq_column_table (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         clear,

  input  wire [6:0]   read_column_0,
  input  wire [6:0]   read_column_1,
  output wire         read_valid_0,
  output wire         read_valid_1,
  output wire [7:0]   read_serial_0,
  output wire [7:0]   read_serial_1,
  output wire [3:0]   read_index_0,
  output wire [3:0]   read_index_1,

  input  wire         write_0,
  input  wire [6:0]   write_column_0,
  input  wire         write_1,
  input  wire [6:0]   write_column_1,
  input  wire [7:0]   write_serial,
  input  wire [3:0]   write_index_0,
  input  wire [3:0]   write_index_1
);

reg [127:0] valid;
reg [7:0]   serial [0:127];
reg [3:0]   index [0:127];

// VALID BITS
always @(posedge clk) begin
  if (!rst_n)
    valid <= 128'd0;
  else if (clear)
    valid <= 128'd0;
  else begin
    if (write_0)
      valid[write_column_0] <= 1'b1;
    if (write_1)
      valid[write_column_1] <= 1'b1;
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

assign read_valid_0 = valid[read_column_0];
assign read_valid_1 = valid[read_column_1];
assign read_serial_0 = serial[read_column_0];
assign read_serial_1 = serial[read_column_1];
assign read_index_0 = index[read_column_0];
assign read_index_1 = index[read_column_1];

endmodule
