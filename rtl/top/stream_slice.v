// Two-entry register slice on the decoded-bit stream, between the bank's packer and the m_bits pins.
module stream_slice (
  input  wire        clk,
  input  wire        rst_n,

  // FROM THE BANK
  input  wire [63:0] in_data,
  input  wire        in_last,
  input  wire        in_valid,
  output reg         in_ready,       // the skid entry is free

  // TO THE PINS
  output reg  [63:0] out_data,
  output reg         out_last,
  output reg         out_valid,
  input  wire        out_ready
);

reg  [63:0] skid_data;
reg         skid_last;
wire        hold;

assign hold = out_valid & ~out_ready;

// HANDSHAKE
// The skid entry is full exactly when in_ready is low. A beat taken from the bank while the output holds
// goes into it, and it empties into the output at the next transfer.
always @(posedge clk) begin
  if (!rst_n) begin
    out_valid <= 1'b0;
    in_ready <= 1'b1;
  end else begin
    out_valid <= hold | ~in_ready | in_valid;
    in_ready <= ~(hold & (~in_ready | in_valid));
  end
end

// SKID ENTRY
always @(posedge clk) begin
  if (in_ready) begin
    skid_data <= in_data;
    skid_last <= in_last;
  end
end

// OUTPUT REGISTER
// out_ready only chooses between two words at the register. The words are kept as wires, so that synthesis
// does not turn the choice into an enable with a clock gate, whose clock would arrive ahead of the
// registers against which the budget of the out_ready pin counts.
(* keep *) wire [64:0] fill_word = in_ready ? {in_last, in_data} : {skid_last, skid_data};
(* keep *) wire [64:0] held_word = out_valid ? {out_last, out_data} : fill_word;

always @(posedge clk) begin
  {out_last, out_data} <= out_ready ? fill_word : held_word;
end

endmodule
