// Add-compare-select array of a cluster with the state-metric shuffle across its lanes.
module acs_array #(
  parameter LANES = 16
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,
  input  wire                  test_mode,
  input  wire                  turbo,          // window shuffle from the next cycle on, else one trellis
  input  wire                  step,
  input  wire                  load,
  input  wire [LANES*48-1:0]   load_metric,
  input  wire [LANES/2-1:0]    load_flag,
  input  wire [LANES*72-1:0]   branch_metric,  // lane, state, branch of 9 bits
  output wire [LANES*48-1:0]   metric,
  output wire [LANES/2-1:0]    flag,
  output wire [LANES*4-1:0]    decision
);

localparam WINDOWS = LANES / 2;

wire                  metric_clk;
reg  [LANES*48-1:0]   metric_q;
reg  [LANES*4-1:0]    decision_q;
reg  [WINDOWS-1:0]    flag_q;
reg  [LANES*4-1:0]    window_select;
reg  [LANES*4-1:0]    trellis_select;
wire [LANES*48-1:0]   metric_d;
wire [LANES*4-1:0]    decision_d;
wire [LANES*4-1:0]    high_bit;
wire                  crossed_all;
wire [WINDOWS-1:0]    crossed_window;

clock_gate u_metric_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (step | load),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (metric_clk)
);

// MODE COPIES
// Every state keeps its own pair of one-hot mode selects, so that no select net has more than 24 loads.
always @(posedge clk) begin
  if (!rst_n) begin
    window_select <= {LANES*4{1'b0}};
    trellis_select <= {LANES*4{1'b0}};
  end else begin
    window_select <= {LANES*4{turbo}};
    trellis_select <= {LANES*4{~turbo}};
  end
end

// SHUFFLE AND ACS
genvar lane;
genvar state;
generate
  for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
    for (state = 0; state < 4; state = state + 1) begin : g_state
      localparam POSITION   = 2 * (lane % 2) + state / 2;
      localparam VITERBI_A  = lane / 2;
      localparam VITERBI_B  = lane / 2 + LANES / 2;
      localparam WINDOW_A   = lane - lane % 2;
      localparam WINDOW_B   = lane - lane % 2 + 1;
      localparam INDEX      = lane * 4 + state;
      wire [11:0] source_a;
      wire [11:0] source_b;
      wire [11:0] result;
      wire        chosen;

      assign source_a = ({12{window_select[INDEX]}} & metric_q[(WINDOW_A*4+POSITION)*12 +: 12]) |
                        ({12{trellis_select[INDEX]}} & metric_q[(VITERBI_A*4+POSITION)*12 +: 12]);
      assign source_b = ({12{window_select[INDEX]}} & metric_q[(WINDOW_B*4+POSITION)*12 +: 12]) |
                        ({12{trellis_select[INDEX]}} & metric_q[(VITERBI_B*4+POSITION)*12 +: 12]);

      acs_unit u_acs (
        .metric_a   (source_a),
        .metric_b   (source_b),
        .branch_a   (branch_metric[(INDEX*2)*9 +: 9]),
        .branch_b   (branch_metric[(INDEX*2+1)*9 +: 9]),
        .normalize  (flag_q[lane/2]),
        .metric_new (result),
        .decision   (chosen)
      );

      assign metric_d[INDEX*12 +: 12] = load ? load_metric[INDEX*12 +: 12] : result;
      assign decision_d[INDEX] = chosen;
      assign high_bit[INDEX] = metric_q[INDEX*12 + 11];
    end
  end
endgenerate

// METRIC REGISTERS
// Nothing reads the metrics or decisions before the first load, so they carry no reset.
always @(posedge metric_clk) begin
  metric_q <= metric_d;
  decision_q <= decision_d;
end

// NORMALIZATION FLAGS
// A flag is not set again in the step that applies it, because those metrics are not reduced yet.
assign crossed_all = |high_bit;

genvar window;
generate
  for (window = 0; window < WINDOWS; window = window + 1) begin : g_window
    assign crossed_window[window] = |high_bit[window*8 +: 8];

    always @(posedge clk) begin
      if (!rst_n)
        flag_q[window] <= 1'b0;
      else if (load)
        flag_q[window] <= load_flag[window];
      else if (step)
        flag_q[window] <= ~flag_q[window] & (window_select[window*8] ? crossed_window[window] : crossed_all);
    end
  end
endgenerate

assign metric = metric_q;
assign flag = flag_q;
assign decision = decision_q;

endmodule
