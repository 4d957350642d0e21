// Self-checking top-level testbench of the decoder tile.
module hasp_fec_tb;

timeunit 1ns;
timeprecision 1ps;

// INTERFACE NUMBERS
localparam real LINK_PERIOD = 1.356;
localparam int CORE_RESET_CLK = 24;        // rst_n minimum, with 16 link cycles
localparam int BOTH_RESET_LINK = 16;
localparam int LINK_RESET_LINK = 2;        // link_rst_n alone
localparam int READY_LOW_CLK = 5;          // s_llr_tready low after rst_n falls, plus 4 link cycles
localparam int OUTPUT_QUIET_CLK = 9;       // m_bits quiet after rst_n falls, plus 4 link cycles
localparam int READY_RISE_CLK = 4;         // s_llr_tready high after rst_n rises, plus 4 link cycles
localparam int READY_RISE_LINK = 4;
localparam int FIFO_BEATS = 128;

localparam int TYPE_SETTINGS = 1;
localparam int TYPE_LDPC = 2;
localparam int TYPE_TURBO = 3;
localparam int TYPE_VITERBI = 4;
localparam int OUTCOME_DECODED = 0;
localparam int OUTCOME_COMMITTED = 1;

localparam int TRIGGER_NONE = 0;
localparam int TRIGGER_TLAST = 1;
localparam int TRIGGER_INNER = 2;
localparam int TRIGGER_OUTPUT = 3;

// m_bits_tready patterns
localparam int STALL_RANDOM = 0;           // random low and high periods
localparam int STALL_NONE = 1;             // always high
localparam int STALL_PULSE = 2;            // high for single cycles between low periods
localparam int STALL_DIP = 3;              // low for single cycles between high periods
localparam int STALL_ALTERNATE = 4;        // low and high in alternate cycles
localparam int STALL_LONG = 5;             // low for 20 to 200 cycles
localparam int STALL_FIRST = 6;            // low when the first beat of a packet appears
localparam int STALL_PATTERNS = 7;

// Unload plans of the trellis runs, from the first data beat of a packet
localparam int PLAN_FREE = 0;              // the run's m_bits_tready pattern
localparam int PLAN_HOLD = 1;              // low for packet_hold cycles from beat packet_from, then high
localparam int PLAN_TOGGLE = 2;            // low and high in alternate cycles

// BENCH LIMITS
localparam int INPUT_DEPTH = 8192;
localparam int OUTPUT_DEPTH = 4096;
localparam int PACKET_DEPTH = 1024;
localparam int STATUS_WAIT_CLK = 400;      // a status-only packet in lockstep
localparam int IDLE_LIMIT_CLK = 20000;     // no beat in or out
localparam int RELEASE_HOLD_CLK = 16;      // a hold that fills the output slice
localparam int UNLOAD_HOLD_CLK = 300;      // m_bits_tready low from a turbo block's first unload beat
localparam int LATE_HOLD_CLK = 2000;       // m_bits_tready low from row 64 of an unload
localparam int LATE_HOLD_BEAT = 32;        // rows 64 and 65 of a W = 32 unload
localparam int TEST_RESET_CLK = 4;         // pins low in test mode, shorter than any synchronizer path
localparam int TEST_MODE_CLK = 12;         // edges in test mode after the pins rise
localparam int DROP_RETIRE_CASES = 5;
localparam string DROP_RETIRE [DROP_RETIRE_CASES] = '{"drop_retire_18_36", "drop_retire_26_28", "drop_retire_34_20",
                                                     "drop_retire_42_12", "drop_retire_50_4"};

// SPECIFICATION GOALS
localparam real STATE_STEPS_GOAL = 3.6;
localparam real CHECK_UPDATES_GOAL = 0.9;

// PORTS
logic         clk = 1'b0;
logic         link_clk = 1'b0;
logic         rst_n = 1'b0;
logic         link_rst_n = 1'b0;
logic [127:0] s_llr_tdata = '0;
logic         s_llr_tvalid = 1'b0;
logic         s_llr_tlast = 1'b0;
wire          s_llr_tready;
wire  [63:0]  m_bits_tdata;
wire          m_bits_tvalid;
wire          m_bits_tlast;
wire          m_bits_tready;
logic         scan_en = 1'b0;
logic         test_mode = 1'b0;
logic [31:0]  scan_in = '0;
wire  [31:0]  scan_out;

hasp_fec dut (
  .clk           (clk),
  .rst_n         (rst_n),
  .link_clk      (link_clk),
  .link_rst_n    (link_rst_n),
  .s_llr_tdata   (s_llr_tdata),
  .s_llr_tvalid  (s_llr_tvalid),
  .s_llr_tlast   (s_llr_tlast),
  .s_llr_tready  (s_llr_tready),
  .m_bits_tdata  (m_bits_tdata),
  .m_bits_tvalid (m_bits_tvalid),
  .m_bits_tlast  (m_bits_tlast),
  .m_bits_tready (m_bits_tready),
  .scan_en       (scan_en),
  .test_mode     (test_mode),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
);

// RUN SETTINGS
string test_name = "";
int unsigned seed = 1;
real clk_period = 0.909;
real run_limit_ns = 20000.0;

// CLOCKS
// The core clock alternates rounded half periods, so that its mean period is exact to the picosecond.
initial begin : core_clock
  int period_ps;
  real high_ns;
  real low_ns;
  if (!$value$plusargs("period_ns=%f", clk_period))
    clk_period = 0.909;
  period_ps = $rtoi(clk_period * 1000.0 + 0.5);
  high_ns = (period_ps / 2) / 1000.0;
  low_ns = (period_ps - period_ps / 2) / 1000.0;
  clk = 1'b0;
  forever begin
    #(low_ns) clk = 1'b1;
    #(high_ns) clk = 1'b0;
  end
end

initial begin : link_clock
  link_clk = 1'b0;
  #0.311;
  forever begin
    #(LINK_PERIOD / 2.0) link_clk = 1'b1;
    #(LINK_PERIOD / 2.0) link_clk = 1'b0;
  end
end

longint clk_count = 0;
longint link_count = 0;
always @(posedge clk) clk_count <= clk_count + 1;
always @(posedge link_clk) link_count <= link_count + 1;

// RANDOM NUMBERS
// Each clock domain has its own generator, so that one domain's draws do not shift the other's.
int unsigned random_link = 32'h1;
int unsigned random_core = 32'h2;
int unsigned random_main = 32'h3;

function automatic int unsigned next_random(inout int unsigned state);
  state ^= state << 13;
  state ^= state >> 17;
  state ^= state << 5;
  return state;
endfunction

function automatic int unsigned draw_main(int unsigned range);
  return next_random(random_main) % range;
endfunction

// FAILURE
// The simulator ends the time step after $finish, so the flag keeps the main block from passing in it.
logic failed = 1'b0;

task automatic fail(string message);
  failed = 1'b1;
  $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
  $finish;
endtask

// CASE FILES
// One line per beat: TLAST digit, then the data. Unwritten entries keep the sentinel digit f. An input line with
// the digit 2 is an idle gap, the link cycles in which the master presents no beat before the next line.
logic [131:0] case_input [INPUT_DEPTH];
logic [67:0]  case_output [OUTPUT_DEPTH];
int input_beats = 0;                       // input lines, idle gaps included
int input_gaps = 0;
int output_beats = 0;

// Current case, as the bench parsed it
string        case_name = "";
int           case_packets = 0;
int           packet_first_input [PACKET_DEPTH];
int           packet_first_output [PACKET_DEPTH];
logic [127:0] packet_header [PACKET_DEPTH];
logic [63:0]  packet_status [PACKET_DEPTH];
int           packet_data_beats [PACKET_DEPTH];
longint       packet_check_updates [PACKET_DEPTH];
longint       packet_state_steps [PACKET_DEPTH];
real          packet_in_time [PACKET_DEPTH];     // TLAST taken on s_llr
real          packet_out_time [PACKET_DEPTH];    // status beat taken on m_bits
int           packet_plan [PACKET_DEPTH];        // unload plan
int           packet_from [PACKET_DEPTH];        // data beat at which the plan starts
int           packet_hold [PACKET_DEPTH];        // edges of m_bits_tready low
int           packets_in = 0;
int           packets_out = 0;

function automatic int ceil_div(int a, int b);
  return (a + b - 1) / b;
endfunction

function automatic string packet_name(int p);
  return $sformatf("%s packet %0d (type %0d, tag 0x%04h)", case_name, p, packet_header[p][3:0],
                   packet_header[p][23:8]);
endfunction

function automatic string status_text(logic [63:0] status);
  return $sformatf("tag 0x%04h outcome %0d type %0d iterations %0d parity %0d two-slot %0d bank %0d data beats %0d",
                   status[15:0], status[19:16], status[23:20], status[29:24], status[30], status[31], status[32],
                   status[55:48]);
endfunction

task automatic read_case(string name);
  string input_path;
  string output_path;
  int file;
  input_path = {"tests/cases/", name, "/input.hex"};
  output_path = {"tests/cases/", name, "/output.hex"};
  file = $fopen(input_path, "r");
  if (file == 0)
    fail({"cannot read ", input_path});
  $fclose(file);
  file = $fopen(output_path, "r");
  if (file == 0)
    fail({"cannot read ", output_path});
  $fclose(file);

  for (int i = 0; i < INPUT_DEPTH; i++)
    case_input[i] = {4'hf, 128'h0};
  for (int i = 0; i < OUTPUT_DEPTH; i++)
    case_output[i] = {4'hf, 64'h0};
  $readmemh(input_path, case_input);
  $readmemh(output_path, case_output);

  input_beats = 0;
  input_gaps = 0;
  while (input_beats < INPUT_DEPTH && case_input[input_beats][131:128] != 4'hf) begin
    if (case_input[input_beats][131:128] == 4'h2) begin
      if (case_input[input_beats][127:16] != '0)
        fail($sformatf("%s line %0d: idle gap longer than 65535 cycles", input_path, input_beats + 1));
      input_gaps++;
    end else if (case_input[input_beats][131:129] != 3'b000) begin
      fail($sformatf("%s line %0d: TLAST digit is not 0, 1 or 2", input_path, input_beats + 1));
    end
    input_beats++;
  end
  output_beats = 0;
  while (output_beats < OUTPUT_DEPTH && case_output[output_beats][67:64] != 4'hf) begin
    if (case_output[output_beats][67:65] != 3'b000)
      fail($sformatf("%s line %0d: TLAST digit is not 0 or 1", output_path, output_beats + 1));
    output_beats++;
  end
  if (input_beats == 0 || output_beats == 0)
    fail($sformatf("case %s is empty (%0d input, %0d output beats)", name, input_beats, output_beats));
  if (input_beats == INPUT_DEPTH || output_beats == OUTPUT_DEPTH)
    fail($sformatf("case %s is longer than the bench's arrays", name));
  if (case_input[input_beats - 1][131:128] != 4'h1 || case_output[output_beats - 1][64] != 1'b1)
    fail($sformatf("case %s does not end on a TLAST beat", name));
endtask

// Pairs input and output packets, checks that each status beat belongs to its packet, and counts the work
// of every decoded block with the settings that the expected outcomes commit.
task automatic parse_case(string name);
  int in_beat;
  int out_beat;
  int p;
  logic have_settings;
  logic [127:0] settings;
  in_beat = 0;
  out_beat = 0;
  p = 0;
  have_settings = 1'b0;
  settings = '0;
  while (in_beat < input_beats) begin
    logic [127:0] header;
    logic [63:0] status;
    int first_output;
    int iterations;
    if (p == PACKET_DEPTH)
      fail($sformatf("case %s has more than %0d packets", name, PACKET_DEPTH));
    if (out_beat >= output_beats)
      fail($sformatf("case %s: input packet %0d has no output packet", name, p));
    while (case_input[in_beat][129] == 1'b1)
      in_beat++;
    header = case_input[in_beat][127:0];
    packet_first_input[p] = in_beat;
    packet_header[p] = header;
    while (case_input[in_beat][128] == 1'b0)
      in_beat++;

    first_output = out_beat;
    while (case_output[out_beat][64] == 1'b0)
      out_beat++;
    status = case_output[out_beat][63:0];
    packet_first_output[p] = first_output;
    packet_status[p] = status;
    packet_data_beats[p] = out_beat - first_output;
    if (status[15:0] != header[23:8] || status[23:20] != header[3:0] || int'(status[55:48]) != out_beat - first_output)
      fail($sformatf("case %s packet %0d: status beat (%s) does not match its header 0x%032h and %0d data beats",
                     name, p, status_text(status), header, out_beat - first_output));

    // Committed settings and work
    packet_check_updates[p] = 0;
    packet_state_steps[p] = 0;
    iterations = int'(status[29:24]);
    if (int'(header[3:0]) == TYPE_SETTINGS && int'(status[19:16]) == OUTCOME_COMMITTED) begin
      int parameter_line;
      parameter_line = packet_first_input[p] + 1;
      while (case_input[parameter_line][129] == 1'b1)
        parameter_line++;
      settings = case_input[parameter_line][127:0];
      have_settings = 1'b1;
    end
    if (int'(header[3:0]) != TYPE_SETTINGS && int'(status[19:16]) == OUTCOME_DECODED) begin
      if (!have_settings)
        fail($sformatf("case %s packet %0d is decoded with no settings committed", name, p));
      case (int'(header[3:0]))
        TYPE_LDPC:
          packet_check_updates[p] = longint'(iterations) * longint'(settings[34:25]);
        TYPE_TURBO:
          packet_state_steps[p] = 2 * 2 * 8 * longint'(settings[16:4]) * longint'(iterations);
        TYPE_VITERBI:
          packet_state_steps[p] = (longint'(header[41:40]) + 1) * 64 * (longint'(settings[12:4]) + 2 * longint'(settings[20:13]));
        default:
          fail($sformatf("case %s packet %0d: type %0d reported as decoded", name, p, header[3:0]));
      endcase
    end
    in_beat++;
    out_beat++;
    p++;
  end
  if (out_beat != output_beats)
    fail($sformatf("case %s: %0d output beats after the last packet", name, output_beats - out_beat));
  case_packets = p;
endtask

// STREAM QUEUES
typedef struct packed {
  logic         discard;   // rest of a packet cut by a core reset, not counted
  logic         gap;       // idle gap of data[15:0] link cycles, no beat
  logic         last;
  logic [127:0] data;
  logic [15:0]  packet;
  logic [15:0]  beat;
} input_entry_t;

typedef struct packed {
  logic        last;
  logic [63:0] data;
  logic [15:0] packet;
  logic [15:0] beat;
} output_entry_t;

input_entry_t  input_queue [$];
output_entry_t output_queue [$];

task automatic queue_case_output();
  int p;
  p = 0;
  output_queue.delete();
  for (int i = 0; i < output_beats; i++) begin
    output_entry_t entry;
    entry.last = case_output[i][64];
    entry.data = case_output[i][63:0];
    entry.packet = 16'(p);
    entry.beat = 16'(i - packet_first_output[p]);
    output_queue.push_back(entry);
    if (entry.last)
      p++;
  end
  packets_out = 0;
endtask

task automatic queue_case_input();
  int p;
  int beat;
  p = 0;
  beat = 0;
  for (int i = 0; i < input_beats; i++) begin
    input_entry_t entry;
    entry.discard = 1'b0;
    entry.gap = case_input[i][129];
    entry.last = case_input[i][128];
    entry.data = case_input[i][127:0];
    entry.packet = 16'(p);
    entry.beat = 16'(beat);
    input_queue.push_back(entry);
    if (!entry.gap)
      beat++;
    if (entry.last) begin
      p++;
      beat = 0;
    end
  end
  packets_in = 0;
endtask

task automatic load_case(string name);
  read_case(name);
  case_name = name;
  parse_case(name);
  for (int p = 0; p < case_packets; p++) begin
    packet_in_time[p] = -1.0;
    packet_out_time[p] = -1.0;
    packet_plan[p] = PLAN_FREE;
    packet_from[p] = 0;
    packet_hold[p] = unload_hold_clk;
  end
endtask

// Gives the decoded packets of one type the plans in turn, starting again with every case.
task automatic plan_unloads(int packet_type, int first_plan, int second_plan);
  int count;
  count = 0;
  for (int p = 0; p < case_packets; p++)
    if (int'(packet_header[p][3:0]) == packet_type && packet_data_beats[p] != 0) begin
      packet_plan[p] = count % 2 == 0 ? first_plan : second_plan;
      count++;
    end
endtask

// TRAFFIC PROFILE
int gap_percent = 20;          // chance of an idle link cycle between beats
int stall_percent = 25;        // chance that a new m_bits_tready period is low
int stall_longest = 8;         // longest low or high period in clk cycles
int stall_pattern = STALL_RANDOM;   // when not cycling
logic stall_cycling = 1'b0;    // the pattern moves on with every output packet
int stall_offset = 0;          // pattern of the first packet when cycling
logic stall_at_trigger = 1'b0; // m_bits_tready low from an output trigger beat until the next case
logic ready_probing = 1'b0;    // invert m_bits_tready between edges
logic release_judged = 1'b0;   // a release after a long hold must run at full rate
logic lockstep = 1'b0;         // a packet starts only after all earlier output arrived
int unload_hold_clk = UNLOAD_HOLD_CLK;

// RESET STATE SEEN BY THE CHECKERS
real  core_fall_time = 0.0;
real  core_rise_time = -1.0;
real  link_rise_time = -1.0;
logic checks_on = 1'b0;
logic output_quiet = 1'b0;     // the core logic is in reset: m_bits_tvalid must be low
logic [4:0] link_reset_history = 5'b00000;

// LINK SIDE: INPUT DRIVER AND s_llr CHECKS
logic       input_presenting = 1'b0;
logic       input_at_boundary = 1'b1;
logic       input_hold = 1'b0;          // start no new packet
logic       input_abandon = 1'b0;       // master reset: drop the stream
logic       input_trim = 1'b0;          // core reset: finish the cut packet, drop the rest
int         trigger_packet = -1;
int         trigger_beat = -1;
logic       trigger_seen = 1'b0;
logic       hold_at_trigger = 1'b0;
logic       trigger_output = 1'b0;      // the trigger is an m_bits beat
logic       trigger_on_valid = 1'b0;    // an m_bits trigger beat counts when it appears, not when taken
real        trigger_time = 0.0;
longint     beats_accepted = 0;
longint     beats_since_flush = 0;
real        status_deadline = -1.0;
int         status_deadline_packet = -1;
logic       ready_seen_high = 1'b0;
int         idle_done = 0;              // cycles of the idle gap at the head of the queue

always @(posedge link_clk) begin : input_driver
  input_entry_t entry;
  logic start_ok;
  int p;

  // Reset pin history: the link logic uses a three-stage synchronizer, so it is in reset at an edge whose
  // third sample back was low, and the warning stage forces tready low from the second sample on.
  link_reset_history = {link_reset_history[3:0], link_rst_n};
  if (checks_on && s_llr_tready) begin
    if (!link_reset_history[2] || !link_reset_history[3])
      fail("s_llr_tready high while link_rst_n is being synchronized or the link logic is in reset");
    if (!rst_n && $realtime - core_fall_time > READY_LOW_CLK * clk_period + 4 * LINK_PERIOD)
      fail($sformatf("s_llr_tready high %0.3f ns after rst_n fell", $realtime - core_fall_time));
  end

  // Out of reset, tready falls only when the FIFO is full, which takes 128 beats since the last flush.
  if (checks_on && !s_llr_tready && rst_n && link_reset_history == 5'b11111 &&
      $realtime - core_rise_time > READY_RISE_CLK * clk_period + READY_RISE_LINK * LINK_PERIOD &&
      beats_since_flush < longint'(FIFO_BEATS))
    fail($sformatf("s_llr_tready low with %0d beats taken since the last flush and no reset", beats_since_flush));
  if (s_llr_tready)
    ready_seen_high = 1'b1;

  // Handshake of the beat presented before this edge
  if (s_llr_tvalid && s_llr_tready) begin
    if (input_queue.size() == 0)
      fail("bench: beat taken with an empty input queue");
    entry = input_queue.pop_front();
    input_presenting = 1'b0;
    input_at_boundary = entry.last;
    beats_accepted++;
    beats_since_flush++;
    p = int'(entry.packet);
    if (!entry.discard) begin
      if (!trigger_output && p == trigger_packet && int'(entry.beat) == trigger_beat) begin
        trigger_seen = 1'b1;
        trigger_time = $realtime;
        if (hold_at_trigger)
          input_hold = 1'b1;
      end
      if (entry.last) begin
        packet_in_time[p] = $realtime;
        packets_in = p + 1;
        if (lockstep && packet_data_beats[p] == 0 && int'(packet_status[p][19:16]) != OUTCOME_DECODED) begin
          status_deadline = $realtime + STATUS_WAIT_CLK * clk_period;
          status_deadline_packet = p;
        end
      end
    end
  end

  if (input_abandon) begin
    input_queue.delete();
    idle_done = 0;
    input_presenting = 1'b0;
    input_at_boundary = 1'b1;
    input_abandon = 1'b0;
  end
  if (input_trim) begin
    int keep;
    keep = 0;
    if (input_presenting || !input_at_boundary) begin
      while (keep < input_queue.size() && !input_queue[keep].last)
        keep++;
      keep++;
    end
    while (input_queue.size() > keep)
      void'(input_queue.pop_back());
    for (int i = 0; i < input_queue.size(); i++)
      input_queue[i].discard = 1'b1;
    input_trim = 1'b0;
  end

  // Idle gap: its cycles are counted from the edge at which the beat before it was taken.
  while (!input_presenting && input_queue.size() != 0 && input_queue[0].gap &&
         idle_done >= int'(input_queue[0].data[15:0])) begin
    void'(input_queue.pop_front());
    idle_done = 0;
  end

  // Next beat. A valid beat is held until taken.
  if (!input_presenting && input_queue.size() != 0 && input_queue[0].gap) begin
    idle_done++;
  end else if (!input_presenting && input_queue.size() != 0) begin
    entry = input_queue[0];
    start_ok = !input_at_boundary ||
               (!input_hold && (!lockstep || entry.discard || packets_out >= int'(entry.packet)));
    if (start_ok && int'(next_random(random_link) % 100) >= gap_percent) begin
      input_presenting = 1'b1;
      s_llr_tdata <= entry.data;
      s_llr_tlast <= entry.last;
    end
  end
  s_llr_tvalid <= input_presenting;
end

// CORE SIDE: OUTPUT RECEIVER AND m_bits CHECKS
logic        output_waiting = 1'b0;     // beat seen valid and not taken at the last edge
logic [64:0] output_held = '0;
logic        ready_chosen = 1'b0;       // m_bits_tready at the next edge
logic        ready_inverted = 1'b0;     // set by the probe between edges
int          ready_period = 0;
int          pattern_now = STALL_RANDOM;
int          first_waited = 0;          // edges at which a packet's first beat stood untaken
int          first_hold = 1;
int          held_edges = 0;            // edges at which the current beat stood untaken
logic        release_due = 1'b0;        // a data beat left after a long hold
int          releases = 0;
string       release_text = "";
logic        all_mismatches = 1'b0;    // +all_mismatches
int          mismatches = 0;
longint      beats_received = 0;
int          plan_packet = -1;          // packet whose unload plan runs
int          plan_edges = 0;            // edges since its first data beat appeared

always @(posedge clk) begin : output_receiver
  output_entry_t expected;
  int p;

  if (checks_on) begin
    if ($isunknown(m_bits_tvalid) || (m_bits_tvalid && $isunknown({m_bits_tlast, m_bits_tdata})))
      fail($sformatf("m_bits has unknown bits: valid %b, last %b, data %h", m_bits_tvalid, m_bits_tlast,
                     m_bits_tdata));
    if (output_waiting && rst_n && !output_quiet &&
        (!m_bits_tvalid || {m_bits_tlast, m_bits_tdata} !== output_held))
      fail($sformatf("m_bits beat changed or withdrawn before it was taken (held %h, now valid %0d %h)",
                     output_held, m_bits_tvalid, {m_bits_tlast, m_bits_tdata}));
    if (output_quiet && m_bits_tvalid)
      fail($sformatf("m_bits_tvalid high %0.3f ns after rst_n fell, with the core logic in reset",
                     $realtime - core_fall_time));
    if (m_bits_tvalid && output_queue.size() == 0)
      fail($sformatf("m_bits_tvalid high with no output expected (beat %h, case %s)",
                     {m_bits_tlast, m_bits_tdata}, case_name));
    if (scan_out != 32'h0)
      fail($sformatf("scan_out is %h in functional mode", scan_out));
    if (status_deadline > 0.0 && $realtime > status_deadline) begin
      if (packets_out <= status_deadline_packet)
        fail($sformatf("no status beat for %s within %0d clk cycles of its TLAST",
                       packet_name(status_deadline_packet), STATUS_WAIT_CLK));
      status_deadline = -1.0;
    end
  end

  if (trigger_output && trigger_on_valid && !trigger_seen && m_bits_tvalid && output_queue.size() != 0 &&
      int'(output_queue[0].packet) == trigger_packet && int'(output_queue[0].beat) == trigger_beat) begin
    trigger_seen = 1'b1;
    trigger_time = $realtime;
    if (hold_at_trigger)
      input_hold = 1'b1;
  end

  // An unload plan starts when its packet's first data beat is due, with m_bits_tready low until the beat
  // appears, and ends when the packet's status beat has been taken. Here the head of the queue is the beat at
  // the port.
  if (plan_packet >= 0 && packets_out > plan_packet) begin
    $display("%s: unload %s from data beat %0d, status beat taken %0d edges later", packet_name(plan_packet),
             packet_plan[plan_packet] == PLAN_HOLD ? $sformatf("held %0d cycles", packet_hold[plan_packet]) :
             "toggled", packet_from[plan_packet], plan_edges);
    plan_packet = -1;
  end
  if (plan_packet >= 0 && (plan_edges != 0 || m_bits_tvalid))
    plan_edges++;

  // Full rate after a stall: a long hold fills the output slice, so once the held data beat is taken the
  // next beat of its packet must be valid at the following edge.
  if (release_due && m_bits_tready && rst_n && !output_quiet) begin
    releases++;
    if (!m_bits_tvalid && release_judged)
      fail({"m_bits_tvalid low at the edge after ", release_text, " was taken, although the output slice was full"});
  end
  release_due = 1'b0;
  if (!rst_n || output_quiet)
    held_edges = 0;
  else if (m_bits_tvalid && !m_bits_tready)
    held_edges++;

  if (m_bits_tvalid && m_bits_tready && checks_on && output_queue.size() != 0) begin
    expected = output_queue.pop_front();
    p = int'(expected.packet);
    release_due = held_edges >= RELEASE_HOLD_CLK && !expected.last;
    if (release_due)
      release_text = $sformatf("%s, data beat %0d, held for %0d edges", packet_name(p), expected.beat, held_edges);
    held_edges = 0;
    beats_received++;
    if ({m_bits_tlast, m_bits_tdata} !== {expected.last, expected.data}) begin
      string message;
      if (expected.last)
        message = $sformatf("%s, status beat: got last %0d %016h (%s), expected %016h (%s)", packet_name(p),
                            m_bits_tlast, m_bits_tdata, status_text(m_bits_tdata), expected.data,
                            status_text(expected.data));
      else
        message = $sformatf("%s, data beat %0d: got last %0d %016h, expected last 0 %016h", packet_name(p),
                            expected.beat, m_bits_tlast, m_bits_tdata, expected.data);
      // Debugging aid: list every wrong beat of the run while the framing still agrees.
      if (all_mismatches && m_bits_tlast == expected.last) begin
        $display("mismatch: %s", message);
        mismatches++;
      end else begin
        fail(message);
      end
    end
    if (trigger_output && !trigger_on_valid && p == trigger_packet && int'(expected.beat) == trigger_beat) begin
      trigger_seen = 1'b1;
      trigger_time = $realtime;
      if (hold_at_trigger)
        input_hold = 1'b1;
    end
    if (expected.last) begin
      packet_out_time[p] = $realtime;
      packets_out = p + 1;
    end
  end
  // The plan starts once its beat is the next one due, so that m_bits_tready is low before the beat appears.
  if (plan_packet < 0 && output_queue.size() != 0 && !output_queue[0].last &&
      packet_plan[output_queue[0].packet] != PLAN_FREE &&
      int'(output_queue[0].beat) == packet_from[output_queue[0].packet]) begin
    plan_packet = int'(output_queue[0].packet);
    plan_edges = 0;
  end
  output_waiting <= m_bits_tvalid && !m_bits_tready;
  output_held <= {m_bits_tlast, m_bits_tdata};

  // Back-pressure
  if (stall_cycling && (stall_offset + packets_out) % STALL_PATTERNS != pattern_now) begin
    pattern_now = (stall_offset + packets_out) % STALL_PATTERNS;
    ready_period = 0;
  end else if (!stall_cycling && stall_pattern != pattern_now) begin
    pattern_now = stall_pattern;
    ready_period = 0;
  end

  if (stall_at_trigger && trigger_output && trigger_seen) begin
    ready_chosen <= 1'b0;
  end else if (plan_packet >= 0) begin
    if (plan_edges == 0)
      ready_chosen <= 1'b0;
    else if (packet_plan[plan_packet] == PLAN_HOLD)
      ready_chosen <= plan_edges >= packet_hold[plan_packet];
    else
      ready_chosen <= plan_edges % 2 == 0;
  end else if (pattern_now == STALL_FIRST) begin
    // Low while the next beat due is the first of its packet, until it has stood for first_hold edges
    if (output_queue.size() != 0 && output_queue[0].beat == 16'd0) begin
      if (m_bits_tvalid && !m_bits_tready)
        first_waited++;
      ready_chosen <= first_waited >= first_hold;
    end else begin
      first_waited = 0;
      first_hold = 1 + int'(next_random(random_core) % 3);
      ready_chosen <= 1'b1;
    end
  end else begin
    if (ready_period == 0) begin
      case (pattern_now)
        STALL_NONE: begin
          ready_chosen <= 1'b1;
          ready_period = 1;
        end
        STALL_PULSE: begin
          ready_chosen <= !ready_chosen;
          ready_period = ready_chosen ? 1 + int'(next_random(random_core) % 4) : 1;
        end
        STALL_DIP: begin
          ready_chosen <= !ready_chosen;
          ready_period = ready_chosen ? 1 : 1 + int'(next_random(random_core) % 4);
        end
        STALL_ALTERNATE: begin
          ready_chosen <= !ready_chosen;
          ready_period = 1;
        end
        STALL_LONG: begin
          ready_chosen <= !ready_chosen;
          ready_period = ready_chosen ? 20 + int'(next_random(random_core) % 180) :
                                        1 + int'(next_random(random_core) % 8);
        end
        default: begin
          ready_chosen <= int'(next_random(random_core) % 100) >= stall_percent;
          ready_period = 1 + int'(next_random(random_core) % stall_longest);
        end
      endcase
    end
    ready_period--;
  end
end

assign m_bits_tready = ready_chosen ^ ready_inverted;

// m_bits_tvalid, m_bits_tlast and m_bits_tdata come from registers. The probe inverts m_bits_tready for part of
// the high phase of clk, where no clock gate latch is open, and fails when the outputs follow it. It runs in the
// stalls run only, because its events slow the simulation by about half.
always @(posedge clk) if (ready_probing) begin : ready_probe
  logic [65:0] settled;
  logic [65:0] probed;
  #(0.15 * clk_period);
  settled = {m_bits_tvalid, m_bits_tlast, m_bits_tdata};
  ready_inverted = 1'b1;
  #(0.15 * clk_period);
  probed = {m_bits_tvalid, m_bits_tlast, m_bits_tdata};
  ready_inverted = 1'b0;
  if (checks_on && (probed[65] !== settled[65] || (settled[65] && probed !== settled)))
    fail({"m_bits follows m_bits_tready between edges: ",
          $sformatf("valid %b last %b data %h with ready %0d, ", settled[65], settled[64], settled[63:0], ready_chosen),
          $sformatf("valid %b last %b data %h with ready %0d", probed[65], probed[64], probed[63:0], !ready_chosen)});
end

// WAITING
task automatic wait_clk(int cycles);
  repeat (cycles) @(posedge clk);
endtask

function automatic string stream_state();
  return $sformatf("case %s: %0d of %0d packets in, %0d out; s_llr_tready %0d, m_bits_tvalid %0d, %0d beats queued in, %0d out",
                   case_name, packets_in, case_packets, packets_out, s_llr_tready, m_bits_tvalid,
                   input_queue.size(), output_queue.size());
endfunction

// Waits until every queued beat is sent and every expected beat received. Fails when nothing moves for too long.
task automatic wait_drained();
  longint progress;
  int idle;
  progress = -1;
  idle = 0;
  while (input_queue.size() != 0 || output_queue.size() != 0) begin
    @(posedge clk);
    if (beats_accepted + beats_received != progress) begin
      progress = beats_accepted + beats_received;
      idle = 0;
    end else begin
      idle++;
    end
    if (idle > IDLE_LIMIT_CLK) begin
      if (beats_accepted == 0)
        fail({"the design does not answer: s_llr_tready never rose; ", stream_state()});
      else if (output_queue.size() == 0)
        fail({"the design stopped taking input with no output outstanding; ", stream_state()});
      else
        fail($sformatf("no beat in or out for %0d clk cycles: output missing for %s%s; %s", IDLE_LIMIT_CLK,
                       packet_name(packets_out), input_queue.size() != 0 ? ", input held" : "", stream_state()));
    end
  end
endtask

task automatic wait_trigger();
  int idle;
  idle = 0;
  while (!trigger_seen) begin
    @(posedge clk);
    idle++;
    if (idle > IDLE_LIMIT_CLK)
      fail({"the design does not answer: trigger beat never taken; ", stream_state()});
  end
endtask

// RESETS
// Pins change between clock edges, and the offsets sweep their phase against both clocks.
task automatic check_ready_rise(real bound_ns, string which);
  ready_seen_high = 1'b0;
  #(bound_ns);
  if (!ready_seen_high && !s_llr_tready)
    fail($sformatf("s_llr_tready still low %0.3f ns after %s rose", bound_ns, which));
endtask

// The master is not reset with the core, so it finishes the packet that it has begun.
task automatic core_reset();
  core_fall_time = $realtime;
  rst_n = 1'b0;
  input_hold = 1'b1;
  input_trim = 1'b1;
  #(OUTPUT_QUIET_CLK * clk_period + 4 * LINK_PERIOD);
  output_quiet = 1'b1;
  output_queue.delete();
  plan_packet = -1;
  #(CORE_RESET_CLK * clk_period - OUTPUT_QUIET_CLK * clk_period - 4 * LINK_PERIOD);
  rst_n = 1'b1;
  core_rise_time = $realtime;
  output_quiet = 1'b0;
  beats_since_flush = 0;
endtask

task automatic link_reset();
  link_rst_n = 1'b0;
  #(LINK_RESET_LINK * LINK_PERIOD);
  link_rst_n = 1'b1;
  link_rise_time = $realtime;
endtask

// Both pins low over one common interval of the minimum length. A positive skew lowers link_rst_n after rst_n,
// and stays under the time that link_ack takes to rise, so that the two count as together.
task automatic both_reset(real skew_ns, real rise_skew_ns);
  real common_ns;
  common_ns = CORE_RESET_CLK * clk_period;
  if (BOTH_RESET_LINK * LINK_PERIOD > common_ns)
    common_ns = BOTH_RESET_LINK * LINK_PERIOD;
  input_hold = 1'b1;
  input_abandon = 1'b1;
  if (skew_ns < 0.0) begin
    link_rst_n = 1'b0;
    #(-skew_ns);
  end
  core_fall_time = $realtime;
  rst_n = 1'b0;
  if (skew_ns > 0.0) begin
    #(skew_ns);
    link_rst_n = 1'b0;
  end
  #(OUTPUT_QUIET_CLK * clk_period + 4 * LINK_PERIOD - (skew_ns > 0.0 ? skew_ns : 0.0));
  output_quiet = 1'b1;
  output_queue.delete();
  plan_packet = -1;
  #(common_ns - OUTPUT_QUIET_CLK * clk_period - 4 * LINK_PERIOD + (skew_ns > 0.0 ? skew_ns : 0.0));
  if (rise_skew_ns >= 0.0) begin
    rst_n = 1'b1;
    core_rise_time = $realtime;
    #(rise_skew_ns);
    link_rst_n = 1'b1;
    link_rise_time = $realtime;
  end else begin
    link_rst_n = 1'b1;
    link_rise_time = $realtime;
    #(-rise_skew_ns);
    rst_n = 1'b1;
    core_rise_time = $realtime;
  end
  output_quiet = 1'b0;
  beats_since_flush = 0;
endtask

// Picks the beat of the current case after which a mid-traffic reset follows: an input TLAST beat, an input
// beat inside a packet, or a data beat on m_bits.
task automatic pick_trigger(int kind);
  int beat;
  int p;
  if (kind == TRIGGER_OUTPUT) begin
    for (int tries = 0; tries < 1000; tries++) begin
      p = int'(draw_main(case_packets));
      if (packet_data_beats[p] != 0)
        break;
    end
    if (packet_data_beats[p] == 0)
      fail({"case ", case_name, " has no data beat to trigger on"});
    trigger_output = 1'b1;
    trigger_packet = p;
    trigger_beat = int'(draw_main(packet_data_beats[p]));
    return;
  end
  for (int tries = 0; tries < 1000; tries++) begin
    beat = 1 + int'(draw_main(input_beats - 1));
    if (case_input[beat][129] == 1'b0 && case_input[beat][128] == (kind == TRIGGER_TLAST))
      break;
  end
  p = 0;
  while (p + 1 < case_packets && packet_first_input[p + 1] <= beat)
    p++;
  trigger_output = 1'b0;
  trigger_packet = p;
  trigger_beat = beat - packet_first_input[p];
endtask

task automatic apply_plans();
  case (case_name)
    "trellis_overlap", "trellis_drop", "trellis_drop_modes":
      plan_unloads(TYPE_TURBO, PLAN_HOLD, PLAN_TOGGLE);
    "trellis_modes", "trellis_reset":
      plan_unloads(TYPE_TURBO, PLAN_HOLD, PLAN_HOLD);
    "trellis_survivor", "trellis_groups":
      plan_unloads(TYPE_VITERBI, PLAN_HOLD, PLAN_HOLD);
    "trellis_unequal": begin
      // Packet 5 is the one-iteration K = 6144 block, followed by the two K = 2048 blocks.
      if (int'(packet_header[5][3:0]) != TYPE_TURBO || int'(packet_header[7][3:0]) != TYPE_TURBO ||
          int'(packet_header[8][3:0]) != TYPE_TURBO)
        fail("case trellis_unequal: packets 5, 7 and 8 are not turbo blocks");
      packet_plan[5] = PLAN_HOLD;
      packet_from[5] = LATE_HOLD_BEAT;
      packet_hold[5] = LATE_HOLD_CLK;
    end
    default: ;
  endcase
endtask

// After a core or both reset: the first case is queued at once, so its first beat waits at the port, and
// s_llr_tready must rise within the interface's bound.
task automatic start_after_reset(string name, int trigger_kind = TRIGGER_NONE);
  load_case(name);
  trigger_packet = -1;
  trigger_seen = 1'b0;
  trigger_on_valid = 1'b0;
  if (trigger_kind != TRIGGER_NONE)
    pick_trigger(trigger_kind);
  apply_plans();
  queue_case_output();
  queue_case_input();
  input_hold = 1'b0;
  check_ready_rise(READY_RISE_CLK * clk_period + READY_RISE_LINK * LINK_PERIOD, "rst_n");
endtask

// FIGURES
real workload_start_ns = -1.0;
real workload_end_ns = -1.0;

task automatic phase_rate(input logic trellis, output real rate);
  int first;
  real cycles;
  longint work;
  first = -1;
  work = 0;
  for (int p = 0; p < case_packets; p++) begin
    work += trellis ? packet_state_steps[p] : packet_check_updates[p];
    if (first < 0 && (packet_check_updates[p] != 0 || packet_state_steps[p] != 0))
      first = p;
  end
  if (first < 0 || work == 0)
    fail({"case ", case_name, " has no decoded block to measure"});
  cycles = (packet_out_time[case_packets - 1] - packet_in_time[first]) / clk_period;
  if (cycles <= 0.0)
    fail({"phase ", case_name, " has no measuring window"});
  $display("phase %s: %0d units of work over %0.1f clk cycles, from packet %0d TLAST in to packet %0d status out",
           case_name, work, cycles, first, case_packets - 1);
  rate = trellis ? real'(work) / (64.0 * cycles) : real'(work) / cycles;
endtask

task automatic phase_figure(input string figure, input logic trellis, output real rate);
  int first;
  phase_rate(trellis, rate);
  $display("FIGURE %s %0.4f", figure, rate);
  first = 0;
  while (packet_check_updates[first] == 0 && packet_state_steps[first] == 0)
    first++;
  if (workload_start_ns < 0.0)
    workload_start_ns = packet_in_time[first];
  workload_end_ns = packet_out_time[case_packets - 1];
endtask

// The cycle model's figure for a case, written beside it by the generator.
task automatic read_model_figure(input string name, output real value);
  string path;
  string line;
  int file;
  path = {"tests/cases/", name, "/figure.txt"};
  file = $fopen(path, "r");
  if (file == 0)
    fail({"cannot read ", path});
  value = -1.0;
  while (value < 0.0 && $fgets(line, file) != 0) begin
    if (line.len() > 1 && line.substr(0, 1) != "//" && $sscanf(line, "%f", value) != 1)
      fail({path, ": unreadable line ", line});
  end
  $fclose(file);
  if (value <= 0.0)
    fail({path, " holds no figure"});
endtask

// RUNS
task automatic run_case(string name);
  start_after_reset(name);
  wait_drained();
  $display("case %s: %0d packets, %0d input and %0d output beats checked", name, case_packets,
           input_beats - input_gaps, output_beats);
endtask

task automatic idle_both_reset();
  both_reset(real'(draw_main(4001)) / 1000.0 - 2.0, real'(draw_main(2001)) / 1000.0 - 1.0);
endtask

task automatic run_workload();
  real check_updates;
  real state_steps;
  real rate;
  gap_percent = 5;
  stall_percent = 10;
  stall_longest = 4;
  run_case("workload_ldpc");
  phase_figure("check_updates_per_lane_cycle", 1'b0, check_updates);
  idle_both_reset();
  run_case("workload_bg1");
  phase_figure("bg1_check_updates_per_lane_cycle", 1'b0, rate);
  idle_both_reset();
  run_case("workload_bg2");
  phase_figure("bg2_check_updates_per_lane_cycle", 1'b0, rate);
  idle_both_reset();
  run_case("workload_trellis");
  phase_figure("state_steps_per_lane_cycle", 1'b1, state_steps);
  $display("FIGURE workload_start_ns %0.1f", workload_start_ns);
  $display("FIGURE workload_end_ns %0.1f", workload_end_ns);
  if (check_updates < CHECK_UPDATES_GOAL)
    fail($sformatf("check_updates_per_lane_cycle %0.4f is below the specification's %0.1f", check_updates,
                   CHECK_UPDATES_GOAL));
  if (state_steps < STATE_STEPS_GOAL)
    fail($sformatf("state_steps_per_lane_cycle %0.4f is below the specification's %0.1f", state_steps,
                   STATE_STEPS_GOAL));
endtask

// A phase that the cycle model times by the interface's row-start rule must run at least at the model's
// figure, less a margin for the link crossing and the traffic gaps that the model does not draw.
localparam real RATE_MARGIN = 0.03;

task automatic run_rate(string name);
  real rate;
  real expected;
  idle_both_reset();
  gap_percent = 5;
  stall_percent = 10;
  stall_longest = 4;
  run_case(name);
  phase_rate(1'b0, rate);
  read_model_figure(name, expected);
  $display("phase %s: %0.4f check updates a lane a cycle, cycle model %0.4f", name, rate, expected);
  if (rate < expected * (1.0 - RATE_MARGIN))
    fail($sformatf("phase %s runs at %0.4f check updates a lane a cycle, below the cycle model's %0.4f less %0.0f%%",
                   name, rate, expected, RATE_MARGIN * 100.0));
endtask

// Mid-traffic resets. The trigger kind cycles with the iteration, and iteration i waits (i / 3) mod sweep
// cycles of the domain being reset after the trigger beat, plus a fraction that moves the pin against the other
// clock, so that every stage of the beat's crossing and of the reset handshake is hit. With output_stalled every
// trigger is an m_bits beat, after which m_bits_tready stays low, so the reset meets a full output path.
task automatic run_reset_sweep(string kind, int iterations, int sweep, logic output_stalled = 1'b0);
  for (int i = 0; i < iterations; i++) begin
    real offset;
    string trigger_text;
    if (kind == "core")
      core_reset();
    else
      idle_both_reset();
    hold_at_trigger = kind != "link";
    stall_at_trigger = output_stalled;
    if (output_stalled)
      start_after_reset("reset_traffic", TRIGGER_OUTPUT);
    else
      start_after_reset("reset_traffic", TRIGGER_TLAST + i % 3);
    wait_trigger();
    trigger_text = $sformatf("beat %0d of packet %0d", trigger_beat, trigger_packet);
    trigger_text = {trigger_output ? "output " : "input ", trigger_text};
    if (kind == "link") begin
      offset = ((i / 3) % sweep) * LINK_PERIOD + real'(draw_main(1000)) * LINK_PERIOD / 1000.0;
      #(offset);
      link_reset();
      if (beats_since_flush < longint'(FIFO_BEATS))
        check_ready_rise(READY_RISE_LINK * LINK_PERIOD, "link_rst_n");
      wait_drained();
    end else begin
      offset = ((i / 3) % sweep) * clk_period + real'(draw_main(1000)) * clk_period / 1000.0;
      #(offset);
      if (kind == "core")
        core_reset();
      else
        both_reset(real'(draw_main(6001)) / 1000.0 - 4.0, real'(draw_main(2001)) / 1000.0 - 1.0);
      stall_at_trigger = 1'b0;
      start_after_reset("recovery");
      wait_drained();
    end
    $display("reset %s %0d: %0.3f ns after %s, %0d beats in, %0d out so far", kind, i, offset, trigger_text,
             beats_accepted, beats_received);
  end
endtask

// Back-pressure patterns. Each pass sends the modes case, whose packets cycle through the patterns from a
// different offset, so every packet meets every pattern once over the passes. Then core resets hit a full output
// path, and each recovery packet meets m_bits_tready low as its first beat appears.
task automatic run_stalls();
  gap_percent = 5;
  ready_probing = 1'b1;
  release_judged = 1'b1;
  stall_cycling = 1'b1;
  for (int pass = 0; pass < STALL_PATTERNS; pass++) begin
    idle_both_reset();
    stall_offset = pass;
    run_case("modes");
  end
  stall_cycling = 1'b0;
  stall_pattern = STALL_FIRST;
  run_reset_sweep("core", 10, 10, 1'b1);
  $display("stalls: %0d data beats taken after a hold of %0d edges or more, each followed by a beat at the next edge",
           releases, RELEASE_HOLD_CLK);
  if (releases < 5)
    fail($sformatf("only %0d data beats were held for %0d edges, too few to judge the output rate", releases,
                   RELEASE_HOLD_CLK));
endtask

// TRELLIS OVERLAP
// Each trellis case starts after both resets, with light traffic gaps, so that blocks overlap.
task automatic run_trellis(string name, int gaps = 5);
  idle_both_reset();
  lockstep = 1'b0;
  status_deadline = -1.0;
  gap_percent = gaps;
  stall_percent = 10;
  stall_longest = 4;
  unload_hold_clk = UNLOAD_HOLD_CLK;
  run_case(name);
endtask

task automatic run_trellis_turbo();
  run_trellis("trellis_sizes");
  run_trellis("trellis_unequal");
endtask

task automatic run_trellis_sequencing();
  run_trellis("trellis_overlap");
  run_trellis("trellis_modes");
endtask

task automatic run_trellis_drops();
  run_trellis("trellis_drop");
  run_trellis("trellis_drop_modes");
endtask

task automatic run_trellis_viterbi();
  run_trellis("trellis_survivor");
  run_trellis("trellis_groups");
endtask

// CASES AT EXACT TIMING
// These cases place blocks against each other by the case file's idle gaps, so the master adds no random gap and
// m_bits_tready stays high. Both resets begin at a whole number of the clocks' common period (452 clk and 303
// link_clk cycles at the nominal periods), so that a case meets the same clock phases in every run.
task automatic run_exact(string name);
  longint core_ps;
  longint common_ps;
  longint now_ps;
  core_ps = longint'($rtoi(clk_period * 1000.0 + 0.5));
  common_ps = core_ps;
  while (common_ps % longint'($rtoi(LINK_PERIOD * 1000.0 + 0.5)) != 0)
    common_ps += core_ps;
  now_ps = longint'($realtime * 1000.0 + 0.5);
  #((common_ps - now_ps % common_ps) / 1000.0);
  both_reset(0.0, 0.217);
  lockstep = 1'b0;
  status_deadline = -1.0;
  gap_percent = 0;
  stall_cycling = 1'b0;
  stall_pattern = STALL_NONE;
  run_case(name);
  stall_pattern = STALL_RANDOM;
endtask

task automatic run_viterbi_words();
  run_exact("viterbi_n10_w1");
  run_exact("viterbi_n137_w42");
  run_exact("viterbi_n66_w2_third");
  run_exact("viterbi_short_words");
  run_exact("viterbi_same_settings");
endtask

// The K = 408 pair takes the master's random gaps at 10%, and the K = 48 blocks only the bursts of their case.
task automatic run_turbo_overlap();
  run_trellis("turbo_tail_weak", 10);
  run_trellis("turbo_tail_bursts", 0);
  run_exact("turbo_unload_short");
  run_exact("turbo_unload_long");
endtask

task automatic run_drop_retire();
  for (int i = 0; i < DROP_RETIRE_CASES; i++)
    run_exact(DROP_RETIRE[i]);
endtask

// Core resets in the overlap of two turbo blocks. The first block's unload stays stalled for longer than the
// sweep, so neither block may give a status beat. Iterations 0 to 19 sweep the first 200 cycles after the first
// unload beat appears, and 20 to 27 the cycles in which the second block's last words load and its tail word
// command is sent, while it holds at the end of its sub-block 0.
localparam int TRELLIS_CORE_RESETS = 28;
localparam int TRELLIS_LINK_RESETS = 20;
localparam int TURBO_TAIL_BEAT = 1153;     // first tail word beat of a K = 6144 packet (header is beat 0)

task automatic run_trellis_core_resets();
  gap_percent = 5;
  stall_percent = 10;
  stall_longest = 4;
  unload_hold_clk = 800;
  for (int i = 0; i < TRELLIS_CORE_RESETS; i++) begin
    int cycles;
    real offset;
    idle_both_reset();
    hold_at_trigger = 1'b1;
    start_after_reset("trellis_reset");
    trigger_output = 1'b1;
    trigger_on_valid = 1'b1;
    trigger_packet = 1;
    trigger_beat = 0;
    wait_trigger();
    if (i < 20)
      cycles = 10 * i + int'(draw_main(10));
    else
      cycles = 250 + 50 * (i - 20) + int'(draw_main(50));
    offset = cycles * clk_period + real'(draw_main(1000)) * clk_period / 1000.0;
    #(offset);
    core_reset();
    start_after_reset("trellis_recovery");
    wait_drained();
    $display("trellis core reset %0d: %0.3f ns after the first unload beat appeared, %0d beats in, %0d out so far",
             i, offset, beats_accepted, beats_received);
  end
endtask

// Link resets while the second block's tail word crosses the port, in the overlap: beats 1152 to 1156 of its
// packet, 0 to 3 link cycles after the beat is taken. A link reset alone is back-pressure, so the output is
// the case's own.
task automatic run_trellis_link_resets();
  gap_percent = 5;
  stall_percent = 10;
  stall_longest = 4;
  for (int i = 0; i < TRELLIS_LINK_RESETS; i++) begin
    real offset;
    idle_both_reset();
    hold_at_trigger = 1'b0;
    start_after_reset("trellis_reset");
    trigger_output = 1'b0;
    trigger_packet = 2;
    trigger_beat = TURBO_TAIL_BEAT - 1 + i % 5;
    wait_trigger();
    offset = (i / 5) * LINK_PERIOD + real'(draw_main(1000)) * LINK_PERIOD / 1000.0;
    #(offset);
    link_reset();
    if (beats_since_flush < longint'(FIFO_BEATS))
      check_ready_rise(READY_RISE_LINK * LINK_PERIOD, "link_rst_n");
    wait_drained();
    $display("trellis link reset %0d: %0.3f ns after beat %0d of packet 2, %0d beats in, %0d out so far", i, offset,
             trigger_beat, beats_accepted, beats_received);
  end
endtask

// WATCHDOG
initial begin : watchdog
  #1;
  #(run_limit_ns);
  fail({"watchdog: run ", test_name, " exceeded its time limit; ", stream_state()});
end

// MAIN
initial begin : main
  if (!$value$plusargs("test=%s", test_name))
    test_name = "";
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  all_mismatches = $test$plusargs("all_mismatches");
  random_link = 32'h9e3779b9 ^ seed;
  random_core = 32'h7f4a7c15 ^ (seed << 1);
  random_main = 32'h94d049bb ^ (seed << 2);
  if (random_link == 0) random_link = 1;
  if (random_core == 0) random_core = 1;
  if (random_main == 0) random_main = 1;
  case (test_name)
    "workload", "reset_both", "stalls":
      run_limit_ns = 100000.0;
    "turbo", "modes", "packets":
      run_limit_ns = 150000.0;
    "reset_link", "reset_core", "trellis_reset_core", "trellis_reset_link":
      run_limit_ns = 400000.0;
    default:
      run_limit_ns = 60000.0;
  endcase

  // Test mode first, where the tester resets the tile by its pins alone: a pulse shorter than any synchronizer
  // path, then a few edges with both pins high. A functional power-up follows.
  if ($test$plusargs("reset_in_test_mode")) begin
    int pulse_clk;
    if (!$value$plusargs("test_reset_clk=%d", pulse_clk))
      pulse_clk = TEST_RESET_CLK;
    test_mode = 1'b1;
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    #(pulse_clk * clk_period);
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    #(TEST_MODE_CLK * clk_period);
    test_mode = 1'b0;
  end

  // Power-up: both resets together from whatever state the design starts in
  rst_n = 1'b0;
  link_rst_n = 1'b0;
  input_hold = 1'b1;
  #(CORE_RESET_CLK * clk_period);
  checks_on = 1'b1;
  rst_n = 1'b1;
  core_rise_time = $realtime;
  #0.217;
  link_rst_n = 1'b1;
  link_rise_time = $realtime;

  case (test_name)
    "workload":
      run_workload();
    "turbo": begin
      run_case("turbo_sizes");
      run_trellis_turbo();
      run_turbo_overlap();
    end
    "ldpc": begin
      run_case("ldpc_cases");
      run_rate("ldpc_rate");
      run_exact("ldpc_records");
    end
    "viterbi": begin
      stall_percent = 50;
      stall_longest = 600;
      run_case("viterbi_cases");
      run_trellis_viterbi();
      run_viterbi_words();
    end
    "ldpc_decode":
      run_case("ldpc_decode");
    "modes": begin
      stall_percent = 40;
      stall_longest = 40;
      run_case("modes");
      run_trellis_sequencing();
    end
    "packets": begin
      lockstep = 1'b1;
      run_case("packets");
      run_trellis_drops();
      run_drop_retire();
    end
    "reset_link": begin
      run_reset_sweep("link", 18, 6);
      run_trellis_link_resets();
    end
    "reset_core": begin
      run_reset_sweep("core", 30, 10);
      run_trellis_core_resets();
    end
    "reset_both":
      run_reset_sweep("both", 30, 10);
    "stalls":
      run_stalls();
    "trellis_overlap", "trellis_modes", "trellis_drop", "trellis_survivor", "trellis_sizes", "trellis_unequal",
    "trellis_drop_modes", "trellis_groups":
      run_trellis(test_name);
    "turbo_tail_weak":
      run_trellis(test_name, 10);
    "turbo_tail_bursts":
      run_trellis(test_name, 0);
    "viterbi_n10_w1", "viterbi_n137_w42", "viterbi_n66_w2_third", "viterbi_short_words", "viterbi_same_settings",
    "turbo_unload_short", "turbo_unload_long", "ldpc_records":
      run_exact(test_name);
    "trellis_reset_core":
      run_trellis_core_resets();
    "trellis_reset_link":
      run_trellis_link_resets();
    default:
      if (test_name.substr(0, 10) == "drop_retire")
        run_exact(test_name);
      else
        fail({"unknown or missing +test= plusarg: '", test_name, "'"});
  endcase

  wait_drained();
  if (mismatches != 0)
    fail($sformatf("%0d output beats differ from the model's", mismatches));
  if (scan_out != 32'h0)
    fail($sformatf("scan_out is %h in functional mode", scan_out));
  $display("run %s: %0d beats in, %0d beats out, %0d clk cycles", test_name, beats_accepted, beats_received,
           clk_count);
  if (!failed)
    $display("BENCH PASS");
  $finish;
end

endmodule
