// Two-clock input FIFO of the LLR stream with the reset synchronizers and the core reset handshake.
module input_fifo (
  input  wire         link_clk,
  input  wire         link_rst_n,     // pin
  input  wire         clk,
  input  wire         rst_n,          // pin
  input  wire         test_mode,

  input  wire [127:0] s_llr_tdata,
  input  wire         s_llr_tvalid,
  input  wire         s_llr_tlast,
  output wire         s_llr_tready,

  output wire         core_rst_n,     // synchronous reset of the core logic
  output wire [127:0] beat_data,
  output wire         beat_last,
  output wire         beat_valid,
  input  wire         beat_ready
);

// ====================================================================
// LINK DOMAIN
// ====================================================================

// RESET SYNCHRONIZER
// In test mode the link logic takes its reset from the pin, so that scan controls it directly.
wire link_synced_n;
wire link_early_n;
wire link_reset_n;
reg  link_reset_q;

sync_2ff u_link_reset_sync (
  .clk   (link_clk),
  .rst_n (1'b1),
  .d     (link_rst_n),
  .q     (link_synced_n)
);

always @(posedge link_clk)
  link_reset_q <= link_synced_n;

assign link_early_n = test_mode ? link_rst_n : link_synced_n;
assign link_reset_n = test_mode ? link_rst_n : link_reset_q;

// CORE REQUEST AND ACKNOWLEDGE
reg        core_req;
reg        link_ack;
reg  [7:0] read_gray;
wire       core_req_seen;
wire [7:0] read_gray_seen;
wire       clear_link;

sync_2ff u_core_req_sync (
  .clk   (link_clk),
  .rst_n (1'b1),
  .d     (core_req),
  .q     (core_req_seen)
);

// In test mode each pointer copy is cleared with the reset pin of its own domain, so the fill level is known
// after a short reset pulse.
sync_2ff #(.WIDTH(8)) u_read_gray_sync (
  .clk   (link_clk),
  .rst_n (~test_mode | link_rst_n),
  .d     (read_gray),
  .q     (read_gray_seen)
);

always @(posedge link_clk)
  link_ack <= core_req_seen;

// Both resets together: a core request is seen while the link reset is asserted. Test mode clears without
// the handshake, whose request is then ignored.
wire       core_req_link;

assign clear_link = test_mode ? ~link_rst_n : ~link_reset_q & core_req_seen;
assign core_req_link = core_req_seen & ~test_mode;

// INPUT REGISTER
reg          tready_reg;
reg          input_valid;
reg  [127:0] input_data;
reg          input_last;
reg          inside_packet; // last beat written was not TLAST
reg          dropping;      // rest of a cut packet is discarded
reg          resync;        // waits for the pointers to agree after a flush
wire         accept;
wire         store;

assign s_llr_tready = tready_reg & link_early_n & ~core_req_link;
assign accept = s_llr_tvalid & s_llr_tready;
assign store = accept & ~dropping;

always @(posedge link_clk) begin
  if (!link_reset_n)
    input_valid <= 1'b0;
  else
    input_valid <= store;
end

always @(posedge link_clk) begin
  if (store) begin
    input_data <= s_llr_tdata;
    input_last <= s_llr_tlast;
  end
end

// WRITE POINTER
reg  [7:0] write_pointer;
reg  [7:0] write_gray;
wire [7:0] write_pointer_next;
wire [7:0] read_pointer_seen;
wire [7:0] fill_pointer;
wire [7:0] fill_pointer_plus_one;
wire       full_now;
wire       full_after_store;
wire       pointers_agree;

genvar g;
generate
  for (g = 0; g < 8; g = g + 1) begin : g_read_gray_decode
    assign read_pointer_seen[g] = ^read_gray_seen[7:g];
  end
endgenerate

assign write_pointer_next = write_pointer + {7'd0, input_valid};

always @(posedge link_clk) begin
  if (clear_link) begin
    write_pointer <= 8'd0;
    write_gray <= 8'd0;
  end else begin
    write_pointer <= write_pointer_next;
    write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[7:1]};
  end
end

// The fill level counts the beat in the input register, and both outcomes of a late tvalid are prepared.
assign fill_pointer = write_pointer_next;
assign fill_pointer_plus_one = write_pointer_next + 8'd1;
assign full_now = (fill_pointer ^ read_pointer_seen) == 8'h80;
assign full_after_store = (fill_pointer_plus_one ^ read_pointer_seen) == 8'h80;

assign pointers_agree = (read_gray_seen == write_gray);

// tready rises at the edge that ends the link reset, so the first beat is taken by logic already out of reset.
always @(posedge link_clk) begin
  if (!link_early_n || core_req_link || (resync && !pointers_agree))
    tready_reg <= 1'b0;
  else if (store)
    tready_reg <= ~full_after_store;
  else
    tready_reg <= ~full_now;
end

always @(posedge link_clk) begin
  if (test_mode & ~link_rst_n)
    resync <= 1'b0;
  else if (core_req_seen)
    resync <= 1'b1;
  else if (pointers_agree)
    resync <= 1'b0;
end

// PACKET STATE
// Neither flag is touched by a link reset alone, because the master goes on with the packet it was sending.
always @(posedge link_clk) begin
  if (clear_link)
    inside_packet <= 1'b0;
  else if (accept && dropping && s_llr_tlast)
    inside_packet <= 1'b0;
  else if (input_valid)
    inside_packet <= ~input_last;
end

always @(posedge link_clk) begin
  if (clear_link)
    dropping <= 1'b0;
  else if (link_ack)
    dropping <= inside_packet;
  else if (accept && s_llr_tlast)
    dropping <= 1'b0;
end

// LAST FLAGS
// TLAST has no room in the 128-bit words, so it is kept in flip-flops beside the macros.
reg [127:0] last_flags;

always @(posedge link_clk) begin
  if (input_valid)
    last_flags[write_pointer[6:0]] <= input_last;
end

// ====================================================================
// CORE DOMAIN
// ====================================================================

localparam [1:0] CORE_IDLE    = 2'b00;
localparam [1:0] CORE_REQUEST = 2'b01;
localparam [1:0] CORE_RESET   = 2'b11;
localparam [1:0] CORE_DONE    = 2'b10;

// RESET SYNCHRONIZERS
wire core_synced_n;
wire core_early_n;
wire link_early_core_n;
wire core_reset_n;
reg  core_reset_q;
wire core_both;

sync_2ff u_core_reset_sync (
  .clk   (clk),
  .rst_n (1'b1),
  .d     (rst_n),
  .q     (core_synced_n)
);

always @(posedge clk)
  core_reset_q <= core_synced_n;

assign core_early_n = test_mode ? rst_n : core_synced_n;
assign core_reset_n = test_mode ? rst_n : core_reset_q;

sync_2ff u_link_reset_core_sync (
  .clk   (clk),
  .rst_n (1'b1),
  .d     (link_rst_n),
  .q     (link_early_core_n)
);

// The link reset counts here only after it has been seen for five more cycles. The link's own warning has then
// forced tready low for certain, so the core may enter reset without the acknowledge.
reg [4:0] link_reset_history;

always @(posedge clk)
  link_reset_history <= {link_reset_history[3:0], link_early_core_n};

assign core_both = ~core_reset_n & ~link_early_core_n & ~|link_reset_history;

// LINK STATE SEEN FROM THE CORE
wire       link_ack_seen;
wire [7:0] write_gray_seen;
wire [7:0] write_pointer_seen;

sync_2ff u_link_ack_sync (
  .clk   (clk),
  .rst_n (1'b1),
  .d     (link_ack),
  .q     (link_ack_seen)
);

sync_2ff #(.WIDTH(8)) u_write_gray_sync (
  .clk   (clk),
  .rst_n (~test_mode | rst_n),
  .d     (write_gray),
  .q     (write_gray_seen)
);

generate
  for (g = 0; g < 8; g = g + 1) begin : g_write_gray_decode
    assign write_pointer_seen[g] = ^write_gray_seen[7:g];
  end
endgenerate

// HANDSHAKE
reg [1:0] core_state;
reg [1:0] core_state_next;
reg       request_pending;
reg       flush_done;
reg       core_rst_n_reg;

always @(*) begin
  core_state_next = core_state;
  case (core_state)
    CORE_IDLE:    if ((request_pending || !core_early_n) && !link_ack_seen) core_state_next = CORE_REQUEST;
    CORE_REQUEST: if (link_ack_seen) core_state_next = CORE_RESET;
    CORE_RESET:   if (core_reset_n && flush_done) core_state_next = CORE_DONE;
    default:      if (!link_ack_seen) core_state_next = CORE_IDLE;
  endcase
  if (core_both)
    core_state_next = CORE_RESET;
  // Test mode holds the handshake idle while the pin is low, so its request is known once test mode ends.
  if (test_mode & ~rst_n)
    core_state_next = CORE_IDLE;
end

always @(posedge clk) begin
  core_state <= core_state_next;
  core_req <= (core_state_next == CORE_REQUEST) | (core_state_next == CORE_RESET);
  core_rst_n_reg <= (core_state_next != CORE_RESET);
  flush_done <= (core_state == CORE_RESET);
end

always @(posedge clk) begin
  if (!core_early_n)
    request_pending <= 1'b1;
  else if (core_state == CORE_RESET)
    request_pending <= 1'b0;
end

// Test mode passes the pin to the core logic without the handshake.
assign core_rst_n = test_mode ? rst_n : core_rst_n_reg;

// READ POINTER
// From the acknowledge until the link drops it, the read pointer follows the write pointer, which empties the FIFO
// and also takes the clear of both resets together. Tracking ends one cycle after the dropped acknowledge is seen.
// That is early enough, because the first new write follows the drop by one link cycle, which is longer than a
// core cycle.
reg  [7:0] read_pointer;
reg        beat_valid_reg;
reg        beat_select;
reg        beat_last_reg;
wire [7:0] read_pointer_next;
wire       tracking;
wire       empty;
wire       pop;

assign tracking = (core_state == CORE_RESET) | (core_state == CORE_DONE) | (test_mode & ~rst_n);
assign empty = (write_gray_seen == read_gray);
assign pop = (core_state == CORE_IDLE) & ~empty & (~beat_valid_reg | beat_ready);
assign read_pointer_next = read_pointer + {7'd0, pop};

always @(posedge clk) begin
  if (tracking) begin
    read_pointer <= write_pointer_seen;
    read_gray <= write_gray_seen;
  end else begin
    read_pointer <= read_pointer_next;
    read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[7:1]};
  end
end

// OUTPUT BEAT
// The macro output is the beat register and holds while no read is issued.
always @(posedge clk) begin
  if (tracking || core_state_next == CORE_RESET)
    beat_valid_reg <= 1'b0;
  else if (pop)
    beat_valid_reg <= 1'b1;
  else if (beat_ready)
    beat_valid_reg <= 1'b0;
end

always @(posedge clk) begin
  if (pop) begin
    beat_select <= read_pointer[6];
    beat_last_reg <= last_flags[read_pointer[6:0]];
  end
end

assign beat_valid = beat_valid_reg;
assign beat_last = beat_last_reg;

// ====================================================================
// STORAGE
// ====================================================================

// Macros 0 and 1 hold entries 0 to 63 (low and high half), macros 2 and 3 entries 64 to 127.
wire [63:0] read_data [0:3];

generate
  for (g = 0; g < 4; g = g + 1) begin : g_ram
    localparam BANK = g / 2;

    sram_2clk_64x64 u_ram (
      .write_clk     (link_clk),
      .write_enable  (input_valid & (write_pointer[6] == BANK[0])),
      .write_address (write_pointer[5:0]),
      .write_data    (input_data[64 * (g % 2) +: 64]),
      .read_clk      (clk),
      .read_enable   (pop & (read_pointer[6] == BANK[0])),
      .read_address  (read_pointer[5:0]),
      .read_data     (read_data[g])
    );
  end
endgenerate

assign beat_data = beat_select ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};

endmodule
