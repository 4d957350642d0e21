// Add-compare-select array of a cluster with the state-metric shuffle across its lanes.
module acs_array #(
  parameter LANES = 16
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,
  input  wire                  test_mode,
  input  wire                  step_next,       // a step in the next cycle
  input  wire [3:0]            source_early,    // metrics read by the step two cycles later (one-hot, none: zero)
  input  wire                  park_next,       // the parked metrics take the active ones in the next cycle
  input  wire [LANES*48-1:0]   initial_metric,
  input  wire [LANES*124-1:0]  branch_metric,   // per state: difference [30:20], branch b [19:10], branch a [9:0]
  output wire [LANES*48-1:0]   metric,
  output wire [LANES*48-1:0]   parked,
  output wire [LANES*48-1:0]   read_metric,     // metrics read by the step of this cycle, window order
  output wire [LANES*4-1:0]    decision
);

// Source select bits: [0] active metrics through the trellis shuffle, [1] active metrics through the
// window shuffle, [2] parked metrics, [3] initial metrics, both through the window shuffle.
localparam WINDOWS = LANES / 2;

wire [LANES*48-1:0]   active_q;
reg  [LANES*48-1:0]   parked_q;
reg  [LANES*4-1:0]    decision_q;
reg                   step_q;
reg                   park_q;
reg  [LANES*4-1:0]    lane_source_q;    // source selects of the next cycle, one copy per lane
reg  [LANES*32-1:0]   select_q;         // four source selects per state and branch
reg  [LANES*4-1:0]    normalize_q;      // flag of the step, one copy per state
reg  [WINDOWS*4-1:0]  read_select_q;    // source selects per window, for the flag and read_metric
reg  [WINDOWS-1:0]    step_flag_q;      // flag of the step, per window
reg  [WINDOWS-1:0]    active_flag_q;    // flag for the next step of the active metrics
reg  [WINDOWS-1:0]    parked_flag_q;    // flag for the next step of the parked metrics
wire [LANES*48-1:0]   result;
wire [LANES*4-1:0]    decision_d;
wire [WINDOWS-1:0]    active_high;
wire [WINDOWS-1:0]    parked_high;
wire                  active_high_all;
wire [WINDOWS-1:0]    crossed;
wire [WINDOWS-1:0]    flag_new;
wire [WINDOWS-1:0]    active_flag_d;
wire [WINDOWS-1:0]    parked_flag_d;
wire [WINDOWS-1:0]    flag_next;
wire [LANES*4-1:0]    flag_copies;
wire [LANES*32-1:0]   select_copies;
wire [WINDOWS*4-1:0]  source_next;      // the step of the next cycle, one copy per window
wire                  parked_clk;
wire                  decision_clk;

// CONTROL COPIES
// The source selects fan out in two register levels, one copy per lane and then one per branch of a
// state, and the flag in one copy per state, so that no net in the loop has more than 26 loads, no select
// more than 12 and no copy's input more than 32. The copies load every cycle. Those in the loop need no
// reset, because nothing is written before the first step, which follows their first load.
always @(posedge clk) begin
  if (!rst_n) begin
    step_q <= 1'b0;
    park_q <= 1'b0;
    lane_source_q <= {LANES*4{1'b0}};
    step_flag_q <= {WINDOWS{1'b0}};
    active_flag_q <= {WINDOWS{1'b0}};
    parked_flag_q <= {WINDOWS{1'b0}};
  end else begin
    step_q <= step_next;
    park_q <= park_next;
    lane_source_q <= {LANES{source_early}};
    step_flag_q <= flag_next;
    active_flag_q <= active_flag_d;
    parked_flag_q <= parked_flag_d;
  end
end

always @(posedge clk) begin
  select_q <= select_copies;
  read_select_q <= source_next;
  normalize_q <= flag_copies;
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
      wire [3:0]  select_a;
      wire [3:0]  select_b;
      wire [11:0] source_a;
      wire [11:0] source_b;
      wire [30:0] branch;

      assign flag_copies[INDEX] = flag_next[lane/2];
      assign select_copies[INDEX*8 +: 8] = {2{lane_source_q[lane*4 +: 4]}};
      assign select_a = select_q[INDEX*8 +: 4];
      assign select_b = select_q[INDEX*8 + 4 +: 4];
      assign branch = branch_metric[INDEX*31 +: 31];
      assign source_a = ({12{select_a[0]}} & active_q[(VITERBI_A*4+POSITION)*12 +: 12]) |
                        ({12{select_a[1]}} & active_q[(WINDOW_A*4+POSITION)*12 +: 12]) |
                        ({12{select_a[2]}} & parked_q[(WINDOW_A*4+POSITION)*12 +: 12]) |
                        ({12{select_a[3]}} & initial_metric[(WINDOW_A*4+POSITION)*12 +: 12]);
      assign source_b = ({12{select_b[0]}} & active_q[(VITERBI_B*4+POSITION)*12 +: 12]) |
                        ({12{select_b[1]}} & active_q[(WINDOW_B*4+POSITION)*12 +: 12]) |
                        ({12{select_b[2]}} & parked_q[(WINDOW_B*4+POSITION)*12 +: 12]) |
                        ({12{select_b[3]}} & initial_metric[(WINDOW_B*4+POSITION)*12 +: 12]);

      acs_unit u_acs (
        .metric_a   (source_a),
        .metric_b   (source_b),
        .branch_a   (branch[9:0]),
        .branch_b   (branch[19:10]),
        .difference (branch[30:20]),
        .normalize  (normalize_q[INDEX]),
        .metric_new (result[INDEX*12 +: 12]),
        .decision   (decision_d[INDEX])
      );
    end
  end
endgenerate

// NORMALIZATION FLAGS
// The flag of the next step comes from the metrics that this step reads, as the step after it applies it.
// The first step of a run reads initial or zero metrics and sets no flag. A step that reads the parked
// metrics takes their flag, and a parked context keeps the flag its last step left.
genvar window;
generate
  for (window = 0; window < WINDOWS; window = window + 1) begin : g_flag
    wire [3:0] select;
    wire [7:0] active_bits;
    wire [7:0] parked_bits;
    genvar k;

    for (k = 0; k < 8; k = k + 1) begin : g_bit
      assign active_bits[k] = active_q[(window*8+k)*12 + 11];
      assign parked_bits[k] = parked_q[(window*8+k)*12 + 11];
    end

    assign select = read_select_q[window*4 +: 4];
    assign source_next[window*4 +: 4] = lane_source_q[(2*window+1)*4 +: 4];
    assign active_high[window] = |active_bits;
    assign parked_high[window] = |parked_bits;
    assign crossed[window] = (select[0] & active_high_all) | (select[1] & active_high[window]) |
                             (select[2] & parked_high[window]);
    assign flag_new[window] = ~step_flag_q[window] & crossed[window];
    assign active_flag_d[window] = step_q ? flag_new[window] : active_flag_q[window];
    assign parked_flag_d[window] = park_q ? active_flag_q[window] : parked_flag_q[window];
    assign flag_next[window] = ((source_next[window*4] | source_next[window*4+1]) & active_flag_d[window]) |
                               (source_next[window*4+2] & parked_flag_d[window]);

    // READ METRICS
    assign read_metric[window*96 +: 96] = ({96{select[0] | select[1]}} & active_q[window*96 +: 96]) |
                                          ({96{select[2]}} & parked_q[window*96 +: 96]) |
                                          ({96{select[3]}} & initial_metric[window*96 +: 96]);
  end
endgenerate

assign active_high_all = |active_high;

// ACTIVE METRICS
// Nothing reads the metrics or decisions before the first step writes them, so they carry no reset.
generate
  for (window = 0; window < WINDOWS; window = window + 1) begin : g_window
    wire       window_clk;
    reg [95:0] window_q;

    clock_gate u_active_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (step_q),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .gated_clk (window_clk)
    );

    always @(posedge window_clk)
      window_q <= result[window*96 +: 96];

    assign active_q[window*96 +: 96] = window_q;
  end
endgenerate

// PARKED METRICS
clock_gate u_parked_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (park_q),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (parked_clk)
);

always @(posedge parked_clk)
  parked_q <= active_q;

// DECISIONS
clock_gate u_decision_gate (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (step_q),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .gated_clk (decision_clk)
);

always @(posedge decision_clk)
  decision_q <= decision_d;

assign metric = active_q;
assign parked = parked_q;
assign decision = decision_q;

endmodule
