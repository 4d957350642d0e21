// Survivor store, traceback and decision register of the Viterbi runs of one cluster.
module viterbi_traceback (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire         step_done,      // the decisions of a forward step are in decision
  input  wire         step_first,     // that step is the first of its run
  input  wire         step_last,      // that step is the last of its run
  input  wire         step_slot,      // survivor macro of the run
  input  wire [63:0]  decision,       // position m holds state bit-reverse(m)
  input  wire         best_valid,     // best final state of the run just ended
  input  wire [5:0]   best,
  input  wire [8:0]   length,         // N of the run that ended
  input  wire [7:0]   wrap,           // W of the run that ended
  input  wire         send,
  output reg          beat_valid,
  output reg  [63:0]  beat,
  output reg          beat_first,
  output reg          beat_last,
  output wire         held,           // decisions wait to be sent
  output wire         idle,           // no traceback pending or running
  // turbo boundary metrics, which use the survivor macros in turbo mode
  input  wire         turbo,
  input  wire         turbo_enable,
  input  wire         turbo_write,
  input  wire [7:0]   turbo_address,
  input  wire [95:0]  turbo_write_data,
  output wire [95:0]  turbo_read_data
);

wire [63:0]  survivor_row;
wire [63:0]  read_data_0;
wire [63:0]  read_data_1;
wire [63:0]  read_data;
reg  [7:0]   write_address;
reg          write_slot;
reg          pending;
reg          pending_slot;
reg  [5:0]   pending_best;
reg  [8:0]   pending_length;
reg  [7:0]   pending_wrap;
reg  [8:0]   pending_steps;
reg  [8:0]   run_steps;
reg  [8:0]   ended_steps;
reg          ended_slot;
reg          tracing;
reg          trace_slot;
reg  [7:0]   read_row;
reg          reading;
reg          data_valid;
reg  [7:0]   data_row;
reg  [5:0]   state;
reg  [8:0]   keep_low;
reg  [8:0]   keep_high;
reg  [8:0]   trace_length;
reg          holding;
reg          sending;
reg  [2:0]   beats_left;
reg          first_beat;
reg  [255:0] decoded;
wire         keep;
wire         choice;
wire         final_row;
wire         write_0;
wire         write_1;
wire         read_0;
wire         read_1;
wire         decoded_clk;

// SURVIVOR ROW ORDER
genvar s;
generate
  for (s = 0; s < 64; s = s + 1) begin : g_order
    localparam POSITION = (s % 2) * 32 + (s / 2 % 2) * 16 + (s / 4 % 2) * 8 + (s / 8 % 2) * 4 + (s / 16 % 2) * 2 + s / 32;
    assign survivor_row[s] = decision[POSITION];
  end
endgenerate

// FORWARD WRITES
// Run step n goes to row n of the run's macro.
always @(posedge clk) begin
  if (!rst_n) begin
    write_address <= 8'd0;
    write_slot <= 1'b0;
    run_steps <= 9'd0;
  end else if (step_done) begin
    write_address <= step_first ? 8'd1 : write_address + 8'd1;
    write_slot <= step_slot;
    run_steps <= step_first ? 9'd1 : run_steps + 9'd1;
  end
end

wire [7:0] row_address;
assign row_address = step_first ? 8'd0 : write_address;
assign write_0 = step_done & ~(step_first ? step_slot : write_slot);
assign write_1 = step_done & (step_first ? step_slot : write_slot);
assign read_0 = reading & ~trace_slot;
assign read_1 = reading & trace_slot;

// In turbo mode macro 0 holds bits [63:0] of a boundary and macro 1 bits [95:64].
sram_256x64 u_survivor_0 (
  .clk        (clk),
  .enable     (turbo ? turbo_enable : write_0 | read_0),
  .write      (turbo ? turbo_write : write_0),
  .address    (turbo ? turbo_address : write_0 ? row_address : read_row),
  .write_data (turbo ? turbo_write_data[63:0] : survivor_row),
  .read_data  (read_data_0)
);

sram_256x64 u_survivor_1 (
  .clk        (clk),
  .enable     (turbo ? turbo_enable : write_1 | read_1),
  .write      (turbo ? turbo_write : write_1),
  .address    (turbo ? turbo_address : write_1 ? row_address : read_row),
  .write_data (turbo ? {32'd0, turbo_write_data[95:64]} : survivor_row),
  .read_data  (read_data_1)
);

assign turbo_read_data = {read_data_1[31:0], read_data_0};

// ENDED RUN
// The next run's first step can come before the best state of this one, so its count and macro are kept here.
always @(posedge clk) begin
  if (step_done & step_last) begin
    ended_steps <= step_first ? 9'd1 : run_steps + 9'd1;
    ended_slot <= step_first ? step_slot : write_slot;
  end
end

// PENDING RUN
// A finished run waits here while the decision register still holds the run before it.
always @(posedge clk) begin
  if (!rst_n) begin
    pending <= 1'b0;
  end else if (best_valid) begin
    pending <= 1'b1;
  end else if (pending & ~tracing & ~holding) begin
    pending <= 1'b0;
  end
end

always @(posedge clk) begin
  if (best_valid) begin
    pending_slot <= ended_slot;
    pending_best <= best;
    pending_length <= length;
    pending_wrap <= wrap;
    pending_steps <= ended_steps;
  end
end

// TRACEBACK
assign read_data = trace_slot ? read_data_1 : read_data_0;
assign choice = read_data[state];
assign final_row = (data_row == 8'd0);
assign keep = ({1'b0, data_row} >= keep_low) & ({1'b0, data_row} < keep_high);

always @(posedge clk) begin
  if (!rst_n) begin
    tracing <= 1'b0;
    reading <= 1'b0;
    data_valid <= 1'b0;
    holding <= 1'b0;
  end else begin
    if (pending & ~tracing & ~holding) begin
      tracing <= 1'b1;
      reading <= 1'b1;
    end else if (reading & (read_row == 8'd0)) begin
      reading <= 1'b0;
    end
    data_valid <= reading;
    if (data_valid & final_row) begin
      tracing <= 1'b0;
      holding <= 1'b1;
    end else if (sending & (beats_left == 3'd1)) begin
      holding <= 1'b0;
    end
  end
end

always @(posedge clk) begin
  if (pending & ~tracing & ~holding) begin
    trace_slot <= pending_slot;
    read_row <= pending_steps[7:0] - 8'd1;
    state <= pending_best;
    keep_low <= {1'b0, pending_wrap};
    keep_high <= {1'b0, pending_wrap} + pending_length;
    trace_length <= pending_length;
  end else begin
    if (reading)
      read_row <= read_row - 8'd1;
    if (data_valid)
      state <= {state[4:0], choice};
  end
  if (reading)
    data_row <= read_row;
end

// DECISION REGISTER
// Traceback meets u_(N-1) first, so bits enter at the bottom and u_n ends in bit n with zeros above.
always @(posedge clk) begin
  if (!rst_n) begin
    sending <= 1'b0;
    beats_left <= 3'd0;
    first_beat <= 1'b0;
  end else if (send & holding & ~sending) begin
    sending <= 1'b1;
    beats_left <= trace_length[8:6] + {2'b00, |trace_length[5:0]};
    first_beat <= 1'b1;
  end else if (sending) begin
    sending <= (beats_left != 3'd1);
    beats_left <= beats_left - 3'd1;
    first_beat <= 1'b0;
  end
end

clock_gate u_decoded_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    ((pending & ~tracing & ~holding) | (data_valid & keep) | sending),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (decoded_clk)
);

always @(posedge decoded_clk) begin
  if (sending)
    decoded <= {64'd0, decoded[255:64]};
  else if (data_valid)
    decoded <= {decoded[254:0], state[5]};
  else
    decoded <= 256'd0;
end

// BEATS
always @(posedge clk) begin
  if (!rst_n) begin
    beat_valid <= 1'b0;
    beat_first <= 1'b0;
    beat_last <= 1'b0;
  end else begin
    beat_valid <= sending;
    beat_first <= sending & first_beat;
    beat_last <= sending & (beats_left == 3'd1);
  end
end

always @(posedge clk)
  beat <= decoded[63:0];

assign held = holding;
assign idle = ~pending & ~tracing;

endmodule
