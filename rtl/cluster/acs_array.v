// Add-compare-select array of a cluster with the state-metric shuffle across its lanes.
module acs_array #(
  parameter LANES = 16
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,
  input  wire                  test_mode,
  input  wire                  turbo,          // window shuffle from the next cycle on, else one trellis
  input  wire                  step,           // advance the active metrics by one step
  input  wire                  swap,           // exchange active and parked metrics (with step: after it)
  input  wire                  start,          // the step in the next cycle starts a run from zero metrics
  input  wire [LANES/2-1:0]    load_window,    // active metrics of these windows take load_metric
  input  wire [LANES*48-1:0]   load_metric,
  input  wire [LANES/2-1:0]    load_flag,
  input  wire [LANES*80-1:0]   branch_metric,  // lane, state, branch of 10 bits
  output wire [LANES*48-1:0]   metric,
  output wire [LANES*48-1:0]   parked,
  output wire [LANES/2-1:0]    flag,
  output wire [LANES*4-1:0]    decision
);

localparam WINDOWS = LANES / 2;

wire [LANES*48-1:0]   active_q;
reg  [LANES*48-1:0]   parked_q;
reg  [LANES*4-1:0]    decision_q;
reg  [WINDOWS-1:0]    flag_q;
reg  [WINDOWS-1:0]    parked_flag_q;
wire [WINDOWS-1:0]    flag_new;
wire [LANES*48-1:0]   result;
wire [LANES*4-1:0]    decision_d;
wire [LANES*4-1:0]    high_bit;
wire                  crossed_all;
wire [WINDOWS-1:0]    crossed_window;
reg  [LANES*4-1:0]    window_select;
reg  [LANES*4-1:0]    trellis_select;
reg                   first_step;
wire                  parked_clk;
wire                  decision_clk;

// MODE COPIES
// Every state keeps its own pair of one-hot mode selects, so that no select net has more than 24 loads.
// Both selects low feed zero metrics into the first step of a run, so that a run can follow the last
// step of the one before without a load cycle between them.
always @(posedge clk) begin
  if (!rst_n) begin
    window_select <= {LANES*4{1'b0}};
    trellis_select <= {LANES*4{1'b0}};
    first_step <= 1'b0;
  end else begin
    window_select <= {LANES*4{turbo & ~start}};
    trellis_select <= {LANES*4{~turbo & ~start}};
    first_step <= start | (first_step & ~step);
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

      assign source_a = ({12{window_select[INDEX]}} & active_q[(WINDOW_A*4+POSITION)*12 +: 12]) |
                        ({12{trellis_select[INDEX]}} & active_q[(VITERBI_A*4+POSITION)*12 +: 12]);
      assign source_b = ({12{window_select[INDEX]}} & active_q[(WINDOW_B*4+POSITION)*12 +: 12]) |
                        ({12{trellis_select[INDEX]}} & active_q[(VITERBI_B*4+POSITION)*12 +: 12]);

      acs_unit u_acs (
        .metric_a   (source_a),
        .metric_b   (source_b),
        .branch_a   (branch_metric[(INDEX*2)*10 +: 10]),
        .branch_b   (branch_metric[(INDEX*2+1)*10 +: 10]),
        .normalize  (flag_q[lane/2]),
        .metric_new (result[INDEX*12 +: 12]),
        .decision   (decision_d[INDEX])
      );

      assign high_bit[INDEX] = active_q[INDEX*12 + 11];
    end
  end
endgenerate

// NORMALIZATION FLAGS
// A flag is not set again in the step that applies it, because those metrics are not reduced yet.
// The first step of a run reads zero metrics, whatever the registers still hold.
assign crossed_all = |high_bit & ~first_step;

// ACTIVE METRICS
// Nothing reads the metrics or decisions before the first load, so they carry no reset.
genvar window;
generate
  for (window = 0; window < WINDOWS; window = window + 1) begin : g_window
    wire       window_clk;
    reg [95:0] window_q;

    assign crossed_window[window] = |high_bit[window*8 +: 8] & ~first_step;
    assign flag_new[window] = ~flag_q[window] & (window_select[window*8] ? crossed_window[window] : crossed_all);

    clock_gate u_active_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (step | swap | load_window[window]),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .gated_clk (window_clk)
    );

    always @(posedge window_clk) begin
      if (load_window[window])
        window_q <= load_metric[window*96 +: 96];
      else if (swap)
        window_q <= parked_q[window*96 +: 96];
      else
        window_q <= result[window*96 +: 96];
    end

    assign active_q[window*96 +: 96] = window_q;

    always @(posedge clk) begin
      if (!rst_n) begin
        flag_q[window] <= 1'b0;
        parked_flag_q[window] <= 1'b0;
      end else if (load_window[window]) begin
        flag_q[window] <= load_flag[window];
      end else if (start) begin
        flag_q[window] <= 1'b0;
      end else if (swap) begin
        flag_q[window] <= parked_flag_q[window];
        parked_flag_q[window] <= step ? flag_new[window] : flag_q[window];
      end else if (step) begin
        flag_q[window] <= flag_new[window];
      end
    end
  end
endgenerate

// PARKED METRICS
clock_gate u_parked_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (swap),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (parked_clk)
);

always @(posedge parked_clk) begin
  if (step)
    parked_q <= result;
  else
    parked_q <= active_q;
end

// DECISIONS
clock_gate u_decision_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (step),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (decision_clk)
);

always @(posedge decision_clk)
  decision_q <= decision_d;

assign metric = active_q;
assign parked = parked_q;
assign flag = flag_q;
assign decision = decision_q;

endmodule
