// One bank of code settings, written by the configuration decoder and read by the kernel sequencer.
module settings_bank (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         write_parameters,
  input  wire [46:0]  parameters,          // parameter beat [46:0]
  input  wire [10:0]  expected_beats_in,   // payload beats of one block
  input  wire [8:0]   ring_words_in,       // posterior words of one block, even
  input  wire [2:0]   window_log2_in,      // turbo log2 W
  input  wire [7:0]   window_length_in,    // turbo L
  input  wire [4:0]   square_in,           // turbo f2 L mod W
  input  wire         write_map,
  input  wire [25:0]  map_in,              // turbo g(0) and h, window and offset form
  input  wire         write_fit,
  input  wire         fit_in,              // LDPC two slots requested and the records fit

  output wire [1:0]   mode,                // 1 LDPC, 2 turbo, 3 Viterbi
  output wire [10:0]  expected_beats,
  output wire [8:0]   ring_words,

  output wire [6:0]   ldpc_columns,
  output wire [6:0]   ldpc_rows,
  output wire [6:0]   ldpc_output_columns,
  output wire [9:0]   ldpc_edges,
  output wire [5:0]   ldpc_max_iterations,
  output wire [2:0]   ldpc_offset,
  output wire         ldpc_early_stop,
  output wire         ldpc_two_slots,

  output wire [12:0]  turbo_f1,
  output wire [12:0]  turbo_f2,
  output wire [3:0]   turbo_iterations,
  output wire [2:0]   turbo_window_log2,
  output wire [7:0]   turbo_window_length,
  output wire [4:0]   turbo_square,
  output wire [25:0]  turbo_map,

  output wire [8:0]   viterbi_length,
  output wire [7:0]   viterbi_wrap,
  output wire         viterbi_rate_third,
  output wire [6:0]   viterbi_g0,
  output wire [6:0]   viterbi_g1,
  output wire [6:0]   viterbi_g2
);

reg [46:0] parameter_q;
reg [10:0] expected_beats_q;
reg [8:0]  ring_words_q;
reg [2:0]  window_log2_q;
reg [7:0]  window_length_q;
reg [4:0]  square_q;
reg        fit_q;
reg [25:0] map_q;

// REGISTERS
always @(posedge clk) begin
  if (!rst_n) begin
    parameter_q <= 47'd0;
    expected_beats_q <= 11'd0;
    ring_words_q <= 9'd0;
    window_log2_q <= 3'd0;
    window_length_q <= 8'd0;
    square_q <= 5'd0;
  end else if (write_parameters) begin
    parameter_q <= parameters;
    expected_beats_q <= expected_beats_in;
    ring_words_q <= ring_words_in;
    window_log2_q <= window_log2_in;
    window_length_q <= window_length_in;
    square_q <= square_in;
  end
end

always @(posedge clk) begin
  if (!rst_n)
    map_q <= 26'd0;
  else if (write_map)
    map_q <= map_in;
end

always @(posedge clk) begin
  if (!rst_n)
    fit_q <= 1'b0;
  else if (write_fit)
    fit_q <= fit_in;
end

// FIELDS
assign mode = parameter_q[1:0];
assign expected_beats = expected_beats_q;
assign ring_words = ring_words_q;

assign ldpc_columns = parameter_q[10:4];
assign ldpc_rows = parameter_q[17:11];
assign ldpc_output_columns = parameter_q[24:18];
assign ldpc_edges = parameter_q[34:25];
assign ldpc_max_iterations = parameter_q[40:35];
assign ldpc_offset = parameter_q[43:41];
assign ldpc_early_stop = parameter_q[44];
assign ldpc_two_slots = fit_q;

assign turbo_f1 = parameter_q[29:17];
assign turbo_f2 = parameter_q[42:30];
assign turbo_iterations = parameter_q[46:43];
assign turbo_window_log2 = window_log2_q;
assign turbo_window_length = window_length_q;
assign turbo_square = square_q;
assign turbo_map = map_q;

assign viterbi_length = parameter_q[12:4];
assign viterbi_wrap = parameter_q[20:13];
assign viterbi_rate_third = parameter_q[21];
assign viterbi_g0 = parameter_q[28:22];
assign viterbi_g1 = parameter_q[35:29];
assign viterbi_g2 = parameter_q[42:36];

endmodule
