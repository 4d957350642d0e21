// Checks the trellis sequencing rules at the partition ports of the bank and the clusters.
module trellis_monitor;

timeunit 1ns;
timeprecision 1ps;

`define BANK hasp_fec_tb.dut.u_bank
`define CLUSTER(n) hasp_fec_tb.dut.u_cluster_``n
`define FEED(n) hasp_fec_tb.dut.u_cluster_``n.u_feed
`define CHECK_PORT(n) hasp_fec_tb.dut.u_bank.g_check_port[n]

localparam int OP_NONE = 0;
localparam int OP_TURBO_READ = 3;
localparam int OP_UNLOAD = 4;
localparam int OP_STEP_AND_UNLOAD = 5;
localparam int MODE_TURBO = 2;
localparam int MODE_VITERBI = 3;
localparam int HALF_DEPTH = 4096;
localparam int RUN_DEPTH = 1024;
localparam int WRITE_GAP = 12;             // a new half's own results come later than this after its first step
localparam int TURNAROUND_EXTRA = 20;      // first step of the next half at least m + 20 after the last
localparam int SHORTEST_SPAN = 14;         // m = min(max(L, 14), 64), as the initial metric fill bounds short halves
localparam int STEP_GAP_FREE = 4;          // step spacing in sub-blocks 1 on: two cycles, four across a tail word

// Values at the bank's and the clusters' ports are sampled at every clk edge, so a command seen at sample k
// left the sequencer's output register at edge k - 1 (its edge e), its check read samples at edge k + 1
// (e + 2), and a register that takes a value at edge k shows it from sample k + 1. A check store port's write
// enable seen at sample k writes at edge k. Differences of samples are therefore differences of the
// interface's edges.
longint sample = 0;

// HALF-ITERATIONS
int     window_length = 0;
int     steps_in_half = 0;
logic   block_starts = 1'b0;               // parameter register 2 written, the next step opens a block
int     block_length = 0;                  // L of the current turbo block
int     halves = 0;
longint half_start [HALF_DEPTH];
longint half_last_step [HALF_DEPTH];
int     half_length [HALF_DEPTH];
logic   half_last [HALF_DEPTH];
logic   half_first_of_block [HALF_DEPTH];
int     half_earlier_length [HALF_DEPTH];  // L of the block before, for a block's first half
longint half_last_write [HALF_DEPTH];
int     first_half_since_reset = 0;
logic   idle_due = 1'b0;
int     idle_half = 0;
logic   check_idle_watch = 1'b0;           // stat_check_idle must stay high until a new result reaches the bank
int     results_in [4];                    // turbo results at each check store port's pins
int     results_written [4];               // and the writes of its result queue
longint parity_sample = -1;                // a sample of even edges: the first posterior read command
longint last_step_sample = -1;
logic   step_before = 1'b0;                // a step command at the previous sample

// CHECK STORE ROWS
logic [255:0] decision_pending = '0;       // decisions written and not yet read by the unload
int     unload_outstanding = 0;
int     unload_half = -1;                  // the half-iteration whose decisions the unload reads

// VITERBI RUNS, PER CLUSTER
logic   has_block [4][2];                  // register 0 bit 24 of each parameter set
int     runs [4];                          // runs with a block in the cluster
int     run_macro [4][RUN_DEPTH];
int     rises [4];                         // rises of stat_decisions, one per run with a block
logic   decisions_before [4];

// VITERBI FEED QUEUE, PER CLUSTER
logic   feed_written [4];                  // a word entered the queue at the previous sample
logic   feed_entry [4];                    // and the entry it went into

// RESULTS
int     errors = 0;
int     writes_checked = 0;
int     overlap_writes = 0;
int     starts_checked = 0;
int     turnarounds_checked = 0;
int     writes_timed = 0;
int     check_idle_samples = 0;
int     overlap_resets = 0;
int     tail_words = 0;
int     viterbi_starts = 0;
int     reuses_checked = 0;
int     holds_checked = 0;
int     feed_words = 0;
int     unload_reads = 0;
int     turnaround_count [int];            // within-block turnarounds by their length in cycles
logic   overlap_expected = 1'b0;
logic   overlap_resets_expected = 1'b0;
logic   reset_before = 1'b0;

initial begin
  overlap_expected = $test$plusargs("trellis_overlap_expected");
  overlap_resets_expected = $test$plusargs("trellis_overlap_resets_expected");
  foreach (runs[c]) begin
    results_in[c] = 0;
    results_written[c] = 0;
    runs[c] = 0;
    rises[c] = 0;
    decisions_before[c] = 1'b0;
    has_block[c][0] = 1'b0;
    has_block[c][1] = 1'b0;
    feed_written[c] = 1'b0;
    feed_entry[c] = 1'b0;
  end
end

task automatic report(string message);
  errors++;
  if (errors <= 40)
    $error("TRELLIS: %s at %0.3f ns, sample %0d", message, $realtime, sample);
endtask

function automatic int owner_half();
  if (halves == first_half_since_reset)
    return -1;
  if (halves - first_half_since_reset >= 2 && sample - half_start[(halves - 1) % HALF_DEPTH] < WRITE_GAP)
    return halves - 2;
  return halves - 1;
endfunction

function automatic int turnaround_span(int length);
  if (length < SHORTEST_SPAN)
    return SHORTEST_SPAN;
  return length < 64 ? length : 64;
endfunction

// First even edge at or after the turnaround's bound, as a sample.
function automatic longint turnaround_target(longint last_step, int length);
  longint target;
  target = last_step + turnaround_span(length) + TURNAROUND_EXTRA;
  if (parity_sample >= 0 && (target - parity_sample) % 2 != 0)
    target++;
  return target;
endfunction

// VITERBI RUN STARTS AND SURVIVOR REUSE
task automatic viterbi_cluster(int c, logic param_valid, logic [3:0] param_select, logic [31:0] param_data,
                               logic [1:0] mode, logic word_valid, logic word_first, logic word_slot,
                               logic decisions);
  if (param_valid === 1'b1 && param_select[2:0] === 3'd0)
    has_block[c][param_select[3]] = param_data[24];

  // A run with a block in this cluster writes its survivor macro, so the traceback of the last earlier run with
  // a block here on the same macro must have ended, and the k-th rise of stat_decisions ends the k-th run.
  if (mode === 2'(MODE_VITERBI) && word_valid === 1'b1 && word_first === 1'b1 && has_block[c][word_slot]) begin
    int earlier;
    earlier = -1;
    for (int k = runs[c] - 1; k >= 0 && earlier < 0; k--)
      if (run_macro[c][k % RUN_DEPTH] == int'(word_slot))
        earlier = k;
    viterbi_starts++;
    if (earlier >= 0) begin
      reuses_checked++;
      if (rises[c] <= earlier)
        report($sformatf("cluster %0d: run %0d of the cluster starts on survivor macro %0d before the traceback of its run %0d on that macro has ended (%0d tracebacks ended)",
                         c, runs[c], word_slot, earlier, rises[c]));
    end
    run_macro[c][runs[c] % RUN_DEPTH] = int'(word_slot);
    runs[c]++;
  end

  if (decisions === 1'b1 && !decisions_before[c]) begin
    rises[c]++;
    if (rises[c] > runs[c])
      report($sformatf("cluster %0d raises stat_decisions %0d times for %0d runs with a block", c, rises[c],
                       runs[c]));
  end
  decisions_before[c] = decisions === 1'b1;
endtask

// VITERBI FEED QUEUE
// The cluster holds at most two words. A word may enter the entry that the head frees at the same edge, and it
// must then be held at the next sample.
task automatic feed_queue(int c, logic word_valid, logic [1:0] full, logic tail, logic head_done, logic head_entry);
  if (feed_written[c] && full[feed_entry[c]] !== 1'b1)
    report($sformatf("cluster %0d: the Viterbi word written into queue entry %0d is not held", c, feed_entry[c]));
  feed_written[c] = 1'b0;
  if (word_valid === 1'b1) begin
    feed_words++;
    if (full[tail] === 1'b1 && !(head_done === 1'b1 && head_entry === tail))
      report($sformatf("cluster %0d: a Viterbi word is written into queue entry %0d, which still holds a word",
                       c, tail));
    feed_written[c] = 1'b1;
    feed_entry[c] = tail;
  end
endtask

// UNLOAD READ AND RESULT WRITE AT THE CHECK STORE
task automatic unload_at_port(int c, logic turbo, logic [2:0] port_op, logic [7:0] address, logic result_empty);
  if (turbo === 1'b1 && (int'(port_op) == OP_UNLOAD || int'(port_op) == OP_STEP_AND_UNLOAD)) begin
    unload_reads++;
    if (result_empty !== 1'b1)
      report($sformatf("check store port %0d: the unload read of row %0d holds back a waiting result", c, address));
  end
endtask

// TAIL WORD AND STEP AT A CLUSTER INPUT
task automatic tail_at_cluster(int c, logic [1:0] mode, logic word_valid, logic [19:0] word_info,
                               logic items_valid);
  if (mode === 2'(MODE_TURBO) && word_valid === 1'b1 && word_info[19] === 1'b1 && items_valid === 1'b1)
    report($sformatf("cluster %0d input carries a tail word and a step in one cycle", c));
endtask

always @(posedge hasp_fec_tb.clk) begin : monitor
  logic [3:0] valid;
  logic [7:0] row;
  logic step;
  logic tail;
  int owner;
  int op;
  sample++;

  // Core resets while a later block runs beside the unload
  if (`BANK.rst_n !== 1'b1 && !reset_before && unload_outstanding != 0 && halves - 1 > unload_half)
    overlap_resets++;
  reset_before = `BANK.rst_n !== 1'b1;

  if (`BANK.rst_n !== 1'b1) begin
    steps_in_half = 0;
    block_starts = 1'b0;
    decision_pending = '0;
    unload_outstanding = 0;
    idle_due = 1'b0;
    check_idle_watch = 1'b0;
    first_half_since_reset = halves;
    parity_sample = -1;
    step_before = 1'b0;
    block_length = 0;
    foreach (runs[c]) begin
      runs[c] = 0;
      rises[c] = 0;
      decisions_before[c] = 1'b0;
      feed_written[c] = 1'b0;
      results_in[c] = 0;
      results_written[c] = 0;
    end
  end else begin
    if (`BANK.stat_collision === 1'b1)
      report("the bank raises stat_collision");

    op = int'(`BANK.ctrl_check_op);

    valid = {`BANK.c3_msg_in_valid, `BANK.c2_msg_in_valid, `BANK.c1_msg_in_valid, `BANK.c0_msg_in_valid};

    // The bank's register takes the empty result queue at edge e' + 2, so stat_check_idle shows high from the
    // next sample until a result of the new half reaches the bank.
    if (check_idle_watch) begin
      check_idle_samples++;
      if (`BANK.stat_check_idle !== 1'b1)
        report($sformatf("half-iteration %0d: stat_check_idle is %b after edge e' + 2", idle_half,
                         `BANK.stat_check_idle));
      if (valid != 4'b0000 || `BANK.ctrl_mode !== 2'(MODE_TURBO))
        check_idle_watch = 1'b0;
    end

    // First check read of a half-iteration (edge e' + 2)
    if (idle_due) begin
      idle_due = 1'b0;
      check_idle_watch = 1'b1;
      if (`CLUSTER(0).stat_trellis_idle !== 1'b1 || `CLUSTER(1).stat_trellis_idle !== 1'b1 ||
          `CLUSTER(2).stat_trellis_idle !== 1'b1 || `CLUSTER(3).stat_trellis_idle !== 1'b1)
        report($sformatf("half-iteration %0d: at edge e' + 2 stat_trellis_idle is %b%b%b%b", idle_half,
                         `CLUSTER(3).stat_trellis_idle, `CLUSTER(2).stat_trellis_idle,
                         `CLUSTER(1).stat_trellis_idle, `CLUSTER(0).stat_trellis_idle));
      if (results_in[0] != 0)
        writes_timed++;
      foreach (results_in[c])
        if (results_written[c] != results_in[c])
          report($sformatf("half-iteration %0d: at edge e' + 2 check store port %0d has written %0d of the %0d results before it",
                           idle_half, c, results_written[c], results_in[c]));
    end

    // Result arrivals and writes per check store port
    foreach (results_in[c])
      if (`BANK.ctrl_mode === 2'(MODE_TURBO) && valid[c] === 1'b1)
        results_in[c]++;
    if (`CHECK_PORT(0).result_write === 1'b1) results_written[0]++;
    if (`CHECK_PORT(1).result_write === 1'b1) results_written[1]++;
    if (`CHECK_PORT(2).result_write === 1'b1) results_written[2]++;
    if (`CHECK_PORT(3).result_write === 1'b1) results_written[3]++;

    // Posterior reads sample on even edges
    if (parity_sample < 0 && `BANK.ctrl_post_read !== 2'b00 && !$isunknown(`BANK.ctrl_post_read))
      parity_sample = sample;
    if (parity_sample >= 0 && `BANK.ctrl_post_read !== 2'b00 && (sample - parity_sample) % 2 != 0)
      report("a posterior read command on an odd edge");

    // Block parameters
    if (`CLUSTER(0).ctrl_param_valid === 1'b1 && `CLUSTER(0).ctrl_param_select[2:0] === 3'd2) begin
      window_length = int'(`CLUSTER(0).ctrl_param_data[7:0]);
      steps_in_half = 0;
      block_starts = 1'b1;
    end

    // Unload reads come ahead of writes of the same sample, because a read and a write of one row cannot take
    // the same check store edge and reads go first.
    if (op == OP_UNLOAD || op == OP_STEP_AND_UNLOAD) begin
      decision_pending[`BANK.ctrl_check_address] = 1'b0;
      if (`BANK.ctrl_check_side[1] === 1'b1)
        unload_outstanding = 0;
    end

    // Results of backward steps
    if (`BANK.ctrl_mode === 2'(MODE_TURBO) && valid != 4'b0000) begin
      row = valid[0] ? `BANK.c0_msg_in_info[7:0] : valid[1] ? `BANK.c1_msg_in_info[7:0] :
            valid[2] ? `BANK.c2_msg_in_info[7:0] : `BANK.c3_msg_in_info[7:0];
      if ((valid[1] && `BANK.c1_msg_in_info[7:0] !== row) || (valid[2] && `BANK.c2_msg_in_info[7:0] !== row) ||
          (valid[3] && `BANK.c3_msg_in_info[7:0] !== row))
        report("the clusters return results of different check rows in one cycle");
      owner = owner_half();
      writes_checked++;
      if (owner < 0) begin
        report($sformatf("a result for check row %0d before any step command", row));
      end else begin
        if (decision_pending[row])
          report($sformatf("half-iteration %0d writes check row %0d before the unload has read its decisions",
                           owner, row));
        if (owner < halves - 1 && sample >= half_start[(halves - 1) % HALF_DEPTH])
          report($sformatf("half-iteration %0d writes check row %0d after the first step command of the next",
                           owner, row));
        half_last_write[owner % HALF_DEPTH] = sample;
        if (unload_outstanding != 0 && owner != unload_half)
          overlap_writes++;
        if (half_last[owner % HALF_DEPTH]) begin
          decision_pending[row] = 1'b1;
          unload_outstanding = 1;
          unload_half = owner;
        end
      end
    end

    // The bank's check store port: a step's read may hold a result back in the bank's result queue, an unload
    // read never.
    unload_at_port(0, `CHECK_PORT(0).port_turbo, `CHECK_PORT(0).port_op, `CHECK_PORT(0).port_address,
                   `CHECK_PORT(0).result_empty);
    unload_at_port(1, `CHECK_PORT(1).port_turbo, `CHECK_PORT(1).port_op, `CHECK_PORT(1).port_address,
                   `CHECK_PORT(1).result_empty);
    unload_at_port(2, `CHECK_PORT(2).port_turbo, `CHECK_PORT(2).port_op, `CHECK_PORT(2).port_address,
                   `CHECK_PORT(2).result_empty);
    unload_at_port(3, `CHECK_PORT(3).port_turbo, `CHECK_PORT(3).port_op, `CHECK_PORT(3).port_address,
                   `CHECK_PORT(3).result_empty);

    // Tail word command, alone or beside an unload read: no step command in the cycle before, since both would
    // reach the bank's cluster register in one cycle. It goes only before an even step of its half, because the bank keeps the word
    // that an odd step takes without a read in the read register that the tail word reloads.
    step = `BANK.ctrl_mode === 2'(MODE_TURBO) && (op == OP_TURBO_READ || op == OP_STEP_AND_UNLOAD);
    tail = `BANK.ctrl_mode === 2'(MODE_TURBO) && (op == OP_NONE || op == OP_UNLOAD) &&
           `BANK.ctrl_post_side_0[0] === 1'b1 && `BANK.ctrl_turbo_info[19] === 1'b1;
    if (tail) begin
      tail_words++;
      if (step_before)
        report("a tail word command right after a step command");
      if (steps_in_half % 2 != 0)
        report($sformatf("a tail word command between steps %0d and %0d of half-iteration %0d", steps_in_half - 1,
                         steps_in_half, halves - 1));
    end
    if (step && `BANK.ctrl_turbo_info[19] === 1'b1)
      report("a step command with the tail word bit set");
    step_before = step;

    // Step commands
    if (step) begin
      if (window_length == 0)
        report("a turbo step command before parameter register 2 was written");
      if (steps_in_half == 0) begin
        int previous;
        previous = halves - 1;
        half_start[halves % HALF_DEPTH] = sample;
        half_length[halves % HALF_DEPTH] = window_length;
        half_last[halves % HALF_DEPTH] = `BANK.ctrl_turbo_info[18];
        half_first_of_block[halves % HALF_DEPTH] = block_starts;
        half_earlier_length[halves % HALF_DEPTH] = block_starts ? block_length : 0;
        if (block_starts)
          block_length = window_length;
        half_last_write[halves % HALF_DEPTH] = -1;
        block_starts = 1'b0;
        starts_checked++;
        idle_due = 1'b1;
        idle_half = halves;
        if (parity_sample >= 0 && (sample - parity_sample) % 2 != 0)
          report($sformatf("half-iteration %0d starts on an odd edge", halves));

        if (previous >= first_half_since_reset) begin
          longint target;
          longint gap;

          // Fixed turnaround: exactly the first even edge at or after e + m + 20 inside a block, and
          // no earlier for the first half of a block.
          target = turnaround_target(half_last_step[previous % HALF_DEPTH], half_length[previous % HALF_DEPTH]);
          gap = sample - half_last_step[previous % HALF_DEPTH];
          if (!half_first_of_block[halves % HALF_DEPTH]) begin
            turnarounds_checked++;
            turnaround_count[int'(gap)] = turnaround_count.exists(int'(gap)) ? turnaround_count[int'(gap)] + 1 : 1;
            if (sample != target)
              report($sformatf("half-iteration %0d starts %0d cycles after the last step command of half-iteration %0d, not %0d (L = %0d)",
                               halves, gap, previous, target - half_last_step[previous % HALF_DEPTH],
                               half_length[previous % HALF_DEPTH]));
          end else if (sample < target) begin
            report($sformatf("block's first half-iteration %0d starts %0d cycles after the last step command of half-iteration %0d, earlier than %0d",
                             halves, gap, previous, target - half_last_step[previous % HALF_DEPTH]));
          end

          if (half_last_write[previous % HALF_DEPTH] < 0 && !half_first_of_block[halves % HALF_DEPTH]) begin
            report($sformatf("half-iteration %0d starts before half-iteration %0d has written a result", halves,
                             previous));
          end
        end
        halves++;
      end else if (steps_in_half % 64 == 63 && steps_in_half != window_length - 1 &&
                   half_first_of_block[(halves - 1) % HALF_DEPTH] &&
                   half_earlier_length[(halves - 1) % HALF_DEPTH] != 0 &&
                   steps_in_half - 63 >= half_earlier_length[(halves - 1) % HALF_DEPTH]) begin
        // A sub-block beyond the earlier block's rows holds nothing of its unload, so its last step is not held.
        holds_checked++;
        if (sample - last_step_sample > STEP_GAP_FREE)
          report($sformatf("half-iteration %0d holds step %0d for %0d cycles, although the earlier block has only %0d rows",
                           halves - 1, steps_in_half, sample - last_step_sample,
                           half_earlier_length[(halves - 1) % HALF_DEPTH]));
      end
      half_last_step[(halves - 1) % HALF_DEPTH] = sample;
      last_step_sample = sample;
      steps_in_half++;
      if (steps_in_half == window_length)
        steps_in_half = 0;
    end

    tail_at_cluster(0, `CLUSTER(0).ctrl_mode, `CLUSTER(0).post_in_valid, `CLUSTER(0).post_in_info,
                    `CLUSTER(0).msg_in_valid);
    tail_at_cluster(1, `CLUSTER(1).ctrl_mode, `CLUSTER(1).post_in_valid, `CLUSTER(1).post_in_info,
                    `CLUSTER(1).msg_in_valid);
    tail_at_cluster(2, `CLUSTER(2).ctrl_mode, `CLUSTER(2).post_in_valid, `CLUSTER(2).post_in_info,
                    `CLUSTER(2).msg_in_valid);
    tail_at_cluster(3, `CLUSTER(3).ctrl_mode, `CLUSTER(3).post_in_valid, `CLUSTER(3).post_in_info,
                    `CLUSTER(3).msg_in_valid);

    feed_queue(0, `FEED(0).word_valid, `FEED(0).full, `FEED(0).tail, `FEED(0).head_done, `FEED(0).head_copy[8]);
    feed_queue(1, `FEED(1).word_valid, `FEED(1).full, `FEED(1).tail, `FEED(1).head_done, `FEED(1).head_copy[8]);
    feed_queue(2, `FEED(2).word_valid, `FEED(2).full, `FEED(2).tail, `FEED(2).head_done, `FEED(2).head_copy[8]);
    feed_queue(3, `FEED(3).word_valid, `FEED(3).full, `FEED(3).tail, `FEED(3).head_done, `FEED(3).head_copy[8]);

    viterbi_cluster(0, `CLUSTER(0).ctrl_param_valid, `CLUSTER(0).ctrl_param_select, `CLUSTER(0).ctrl_param_data,
                    `CLUSTER(0).ctrl_mode, `CLUSTER(0).post_in_valid, `CLUSTER(0).post_in_first,
                    `CLUSTER(0).post_in_slot, `CLUSTER(0).stat_decisions);
    viterbi_cluster(1, `CLUSTER(1).ctrl_param_valid, `CLUSTER(1).ctrl_param_select, `CLUSTER(1).ctrl_param_data,
                    `CLUSTER(1).ctrl_mode, `CLUSTER(1).post_in_valid, `CLUSTER(1).post_in_first,
                    `CLUSTER(1).post_in_slot, `CLUSTER(1).stat_decisions);
    viterbi_cluster(2, `CLUSTER(2).ctrl_param_valid, `CLUSTER(2).ctrl_param_select, `CLUSTER(2).ctrl_param_data,
                    `CLUSTER(2).ctrl_mode, `CLUSTER(2).post_in_valid, `CLUSTER(2).post_in_first,
                    `CLUSTER(2).post_in_slot, `CLUSTER(2).stat_decisions);
    viterbi_cluster(3, `CLUSTER(3).ctrl_param_valid, `CLUSTER(3).ctrl_param_select, `CLUSTER(3).ctrl_param_data,
                    `CLUSTER(3).ctrl_mode, `CLUSTER(3).post_in_valid, `CLUSTER(3).post_in_first,
                    `CLUSTER(3).post_in_slot, `CLUSTER(3).stat_decisions);
  end
end

final begin
  string lengths;
  lengths = "";
  foreach (turnaround_count[gap])
    lengths = {lengths, $sformatf(" %0d cycles x %0d", gap, turnaround_count[gap])};
  $display("TRELLIS: %0d half-iterations, %0d idle samples at e' + 2, %0d turnarounds inside a block (%s), %0d last writes timed",
           halves, starts_checked, turnarounds_checked, lengths == "" ? "none" : lengths.substr(1, lengths.len() - 1),
           writes_timed);
  $display("TRELLIS: %0d samples of stat_check_idle after edge e' + 2, %0d core resets while a later block ran beside the unload",
           check_idle_samples, overlap_resets);
  $display("TRELLIS: %0d check store results checked against the unload, %0d of them beside the unload of an earlier block",
           writes_checked, overlap_writes);
  $display("TRELLIS: %0d tail words, %0d sub-block ends checked for holds beyond the earlier block's rows",
           tail_words, holds_checked);
  $display("TRELLIS: %0d Viterbi run starts in clusters with a block, %0d survivor macro reuses checked",
           viterbi_starts, reuses_checked);
  $display("TRELLIS: %0d Viterbi words into the clusters' queues, %0d unload reads checked against waiting results",
           feed_words, unload_reads);
  if (starts_checked == 0 && viterbi_starts == 0)
    report("no turbo half-iteration and no Viterbi run was seen");
  if (overlap_expected && overlap_writes == 0)
    report("no result was written while an unload was outstanding, so the overlap never happened");
  if (overlap_resets_expected && overlap_resets == 0)
    report("no core reset came while a later block ran beside the unload");
  if (errors == 0)
    $display("TRELLIS PASS");
  else
    $display("TRELLIS FAIL: %0d errors", errors);
end

endmodule
