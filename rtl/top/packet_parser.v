// Packet framing of the input beats by header length and TLAST.
module packet_parser (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [127:0] beat_data,
  input  wire         beat_last,
  input  wire         beat_valid,
  output wire         beat_ready,

  output reg          parse_valid,
  input  wire         parse_ready,
  output reg  [127:0] parse_data,
  output reg          parse_header,
  output reg          parse_end,
  output reg  [1:0]   parse_status
);

localparam [1:0] STATUS_CORRECT = 2'd0;
localparam [1:0] STATUS_LENGTH  = 2'd1;
localparam [1:0] STATUS_TYPE    = 2'd2;

// FRAMING STATE
reg        expect_header;
reg        discarding;      // beats up to the next TLAST are thrown away
reg [15:0] remaining;       // payload beats still to come
reg        final_beat;      // the next payload beat is beat n

wire        output_free;
wire        take;
wire [3:0]  header_type;
wire [15:0] header_length;
wire        type_known;
wire        length_zero;

assign output_free = ~parse_valid | parse_ready;
assign beat_ready = discarding | output_free;
assign take = beat_valid & beat_ready;

assign header_type = beat_data[3:0];
assign header_length = beat_data[39:24];
assign type_known = (header_type >= 4'd1) & (header_type <= 4'd4);
assign length_zero = (header_length == 16'd0);

// BEAT DECISION
reg       next_end;
reg [1:0] next_status;
reg       next_discard;

always @(*) begin
  next_end = 1'b0;
  next_status = STATUS_CORRECT;
  next_discard = 1'b0;
  if (expect_header) begin
    if (!type_known) begin
      next_end = 1'b1;
      next_status = STATUS_TYPE;
      next_discard = ~beat_last;
    end else if (beat_last) begin
      next_end = 1'b1;
      next_status = length_zero ? STATUS_CORRECT : STATUS_LENGTH;
    end else if (length_zero) begin
      next_end = 1'b1;
      next_status = STATUS_LENGTH;
      next_discard = 1'b1;
    end
  end else begin
    if (beat_last) begin
      next_end = 1'b1;
      next_status = final_beat ? STATUS_CORRECT : STATUS_LENGTH;
    end else if (final_beat) begin
      next_end = 1'b1;
      next_status = STATUS_LENGTH;
      next_discard = 1'b1;
    end
  end
end

always @(posedge clk) begin
  if (!rst_n) begin
    expect_header <= 1'b1;
    discarding <= 1'b0;
  end else if (take) begin
    if (discarding) begin
      discarding <= ~beat_last;
      expect_header <= beat_last;
    end else begin
      discarding <= next_discard;
      expect_header <= next_end & ~next_discard;
    end
  end
end

always @(posedge clk) begin
  if (take && !discarding) begin
    if (expect_header) begin
      remaining <= header_length;
      final_beat <= (header_length == 16'd1);
    end else begin
      remaining <= remaining - 16'd1;
      final_beat <= (remaining == 16'd2);
    end
  end
end

// OUTPUT REGISTER
always @(posedge clk) begin
  if (!rst_n)
    parse_valid <= 1'b0;
  else if (take && !discarding)
    parse_valid <= 1'b1;
  else if (parse_ready)
    parse_valid <= 1'b0;
end

always @(posedge clk) begin
  if (take && !discarding) begin
    parse_data <= beat_data;
    parse_header <= expect_header;
    parse_end <= next_end;
    parse_status <= next_status;
  end
end

endmodule
