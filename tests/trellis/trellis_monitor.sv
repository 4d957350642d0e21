// Checks the turbo half-iteration turnaround and the check store rows of an unload at the partition ports.
module trellis_monitor;

timeunit 1ns;
timeprecision 1ps;

`define BANK hasp_fec_tb.dut.u_bank
`define CLUSTER(n) hasp_fec_tb.dut.u_cluster_``n

localparam int OP_TURBO_READ = 3;
localparam int OP_UNLOAD = 4;
localparam int OP_STEP_AND_UNLOAD = 5;
localparam int MODE_TURBO = 2;
localparam int HALF_DEPTH = 4096;
localparam int WRITE_GAP = 12;             // a new half's own results come later than this after its first step
localparam int LATE_START = 3;             // a block's first half this long after the last result waited for input

// Values at the bank's and the clusters' ports are sampled at every clk edge, so a command seen at sample k
// left the sequencer's output register at edge k - 1, its check read samples at edge k + 1, and a result seen
// at sample m is written into the check store at edge m + 1.
longint sample = 0;

// HALF-ITERATIONS
int     window_length = 0;
int     steps_in_half = 0;
logic   block_starts = 1'b0;               // parameter register 2 written, the next step opens a block
int     halves = 0;
longint half_start [HALF_DEPTH];
logic   half_last [HALF_DEPTH];
logic   half_first_of_block [HALF_DEPTH];
longint half_last_write [HALF_DEPTH];
logic   idle_due = 1'b0;
int     idle_half = 0;

// CHECK STORE ROWS
logic [255:0] decision_pending = '0;       // decisions written and not yet read by the unload
int     unload_outstanding = 0;
int     unload_half = -1;                  // the half-iteration whose decisions the unload reads

// RESULTS
int     errors = 0;
int     writes_checked = 0;
int     overlap_writes = 0;
int     starts_checked = 0;
int     turnarounds_checked = 0;
logic   overlap_expected = 1'b0;

initial overlap_expected = $test$plusargs("trellis_overlap_expected");

task automatic report(string message);
  errors++;
  if (errors <= 40)
    $error("TRELLIS: %s at %0.3f ns, sample %0d", message, $realtime, sample);
endtask

function automatic int owner_half();
  if (halves == 0)
    return -1;
  if (halves >= 2 && sample - half_start[(halves - 1) % HALF_DEPTH] < WRITE_GAP)
    return halves - 2;
  return halves - 1;
endfunction

always @(posedge hasp_fec_tb.clk) begin : monitor
  logic [3:0] valid;
  logic [7:0] row;
  int owner;
  int op;
  sample++;

  if (`BANK.rst_n !== 1'b1) begin
    steps_in_half = 0;
    block_starts = 1'b0;
    decision_pending = '0;
    unload_outstanding = 0;
    idle_due = 1'b0;
    if (halves != 0)
      half_last_write[(halves - 1) % HALF_DEPTH] = -1;
  end else begin
    op = int'(`BANK.ctrl_check_op);

    // Idle flags at the first check read of a half-iteration
    if (idle_due) begin
      idle_due = 1'b0;
      if (`BANK.stat_check_idle !== 1'b1 || `CLUSTER(0).stat_trellis_idle !== 1'b1 ||
          `CLUSTER(1).stat_trellis_idle !== 1'b1 || `CLUSTER(2).stat_trellis_idle !== 1'b1 ||
          `CLUSTER(3).stat_trellis_idle !== 1'b1)
        report($sformatf("half-iteration %0d: at its first check read stat_check_idle is %b and stat_trellis_idle %b%b%b%b",
                         idle_half, `BANK.stat_check_idle, `CLUSTER(3).stat_trellis_idle,
                         `CLUSTER(2).stat_trellis_idle, `CLUSTER(1).stat_trellis_idle, `CLUSTER(0).stat_trellis_idle));
    end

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
    valid = {`BANK.c3_msg_in_valid, `BANK.c2_msg_in_valid, `BANK.c1_msg_in_valid, `BANK.c0_msg_in_valid};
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
        if (owner < halves - 1)
          if (sample >= half_start[(halves - 1) % HALF_DEPTH])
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

    // Step commands
    if (`BANK.ctrl_mode === 2'(MODE_TURBO) && (op == OP_TURBO_READ || op == OP_STEP_AND_UNLOAD)) begin
      if (window_length == 0)
        report("a turbo step command before parameter register 2 was written");
      if (steps_in_half == 0) begin
        int previous;
        previous = halves - 1;
        half_start[halves % HALF_DEPTH] = sample;
        half_last[halves % HALF_DEPTH] = `BANK.ctrl_turbo_info[18];
        half_first_of_block[halves % HALF_DEPTH] = block_starts;
        half_last_write[halves % HALF_DEPTH] = -1;
        block_starts = 1'b0;
        starts_checked++;
        idle_due = 1'b1;
        idle_half = halves;

        // The previous half's last result is written at the edge before this half's first check read. A block's
        // first half is held to it only where it started at the turnaround, since it may wait for its input.
        if (previous >= 0 && half_last_write[previous % HALF_DEPTH] >= 0) begin
          longint gap;
          gap = sample - half_last_write[previous % HALF_DEPTH];
          if (!half_first_of_block[halves % HALF_DEPTH] || gap <= LATE_START) begin
            turnarounds_checked++;
            if (gap != 1)
              report($sformatf("half-iteration %0d: the last result of half-iteration %0d is written %0d edges before the first check read, not 1",
                               halves, previous, gap));
          end
        end else if (previous >= 0 && !half_first_of_block[halves % HALF_DEPTH]) begin
          report($sformatf("half-iteration %0d starts before half-iteration %0d has written a result", halves,
                           previous));
        end
        halves++;
      end
      steps_in_half++;
      if (steps_in_half == window_length)
        steps_in_half = 0;
    end
  end
end

final begin
  $display("TRELLIS: %0d half-iterations, %0d first check reads checked for the idle flags, %0d turnarounds timed",
           halves, starts_checked, turnarounds_checked);
  $display("TRELLIS: %0d check store results checked against the unload, %0d of them beside the unload of an earlier block",
           writes_checked, overlap_writes);
  if (starts_checked == 0)
    report("no turbo half-iteration was seen");
  if (overlap_expected && overlap_writes == 0)
    report("no result was written while an unload was outstanding, so the overlap never happened");
  if (errors == 0)
    $display("TRELLIS PASS");
  else
    $display("TRELLIS FAIL: %0d errors", errors);
end

endmodule
