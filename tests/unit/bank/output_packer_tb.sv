// Output packer: beats of three sources with their own latencies leave in command order under back-pressure.
module output_packer_tb;

logic clk = 0;
logic rst_n = 0;
logic [1:0] unload_reserve = 0;
logic command_valid = 0;
logic command_op = 0;
logic [63:0] command_status = 0;
logic [1:0] command_cluster = 0;
logic [2:0] command_beats = 0;
logic decision_unclaimed;
int credits = 8;
logic unload_valid = 0;
logic [63:0] unload_data = 0;
logic [3:0] decision_valid = 0;
logic [255:0] decision_data = 0;
logic [63:0] m_bits_tdata;
logic m_bits_tvalid;
logic m_bits_tlast;
logic m_bits_tready = 0;

output_packer u_dut (
  .clk             (clk),
  .rst_n           (rst_n),
  .scan_en         (1'b0),
  .test_mode       (1'b0),
  .unload_reserve  (unload_reserve),
  .command_valid   (command_valid),
  .command_op      (command_op),
  .command_status  (command_status),
  .command_cluster (command_cluster),
  .command_beats   (command_beats),
  .decision_unclaimed (decision_unclaimed),
  .unload_valid    (unload_valid),
  .unload_data     (unload_data),
  .decision_valid  (decision_valid),
  .decision_data   (decision_data),
  .m_bits_tdata    (m_bits_tdata),
  .m_bits_tvalid   (m_bits_tvalid),
  .m_bits_tlast    (m_bits_tlast),
  .m_bits_tready   (m_bits_tready)
);

always #5 clk = ~clk;

int cycle = 0;
int errors = 0;
int beats_out = 0;
logic [64:0] expected [$];           // {last, data} in command order
logic [63:0] unload_queue [$];       // unload beats still to be produced, in order
int unload_due [$];
logic [63:0] decision_queue [$];
int decision_cluster_queue [$];
int decision_due [$];
bit previous_stall = 0;
logic [64:0] previous_beat;

always @(posedge clk) cycle <= cycle + 1;

// stream checks
always @(posedge clk) begin
  if (rst_n) begin
    if (previous_stall && (!m_bits_tvalid || {m_bits_tlast, m_bits_tdata} !== previous_beat)) begin
      errors++;
      $display("beat changed while stalled at cycle %0d", cycle);
    end
    if (m_bits_tvalid && m_bits_tready) begin
      if (expected.size() == 0) begin
        errors++;
        $display("unexpected beat at cycle %0d", cycle);
      end else begin
        if ({m_bits_tlast, m_bits_tdata} !== expected[0]) begin
          errors++;
          if (errors < 5) $display("beat %0d wrong at cycle %0d", beats_out, cycle);
        end
        void'(expected.pop_front());
      end
      beats_out++;
      credits++;
    end
    if (decision_unclaimed) begin
      errors++;
      $display("decision beat unclaimed at cycle %0d", cycle);
    end
    previous_stall = m_bits_tvalid && !m_bits_tready;
    previous_beat = {m_bits_tlast, m_bits_tdata};
  end
end

initial begin
  int issued = 0;
  int stall_rate;
  repeat (3) @(negedge clk);
  rst_n = 1;
  for (int n = 0; n < 6000; n++) begin
    @(negedge clk);
    stall_rate = (n < 3000) ? 2 : 8;
    m_bits_tready = $urandom_range(9) >= stall_rate;
    command_valid = 0;

    // sources deliver in order once due
    unload_valid = 0;
    if (unload_due.size() != 0 && unload_due[0] <= cycle) begin
      unload_valid = 1;
      unload_data = unload_queue.pop_front();
      void'(unload_due.pop_front());
    end
    decision_valid = 0;
    if (decision_due.size() != 0 && decision_due[0] <= cycle) begin
      decision_valid[decision_cluster_queue[0]] = 1;
      decision_data = {4{$urandom, $urandom}};
      decision_data[64*decision_cluster_queue[0] +: 64] = decision_queue.pop_front();
      void'(decision_due.pop_front());
      void'(decision_cluster_queue.pop_front());
    end else begin
      // other clusters may show valid beats that belong to no command
      decision_valid = 4'b0;
    end

    unload_reserve = 0;
    if (n < 5500 && $urandom_range(2) == 0) begin
      int count;
      count = $urandom_range(1, 2);
      if (credits >= count) begin
        unload_reserve = count;
        credits -= count;
        for (int b = 0; b < count; b++) begin
          logic [63:0] value;
          int due;
          value = {$urandom, $urandom};
          due = cycle + $urandom_range(2, 6);
          if (unload_due.size() != 0 && unload_due[$] >= due) due = unload_due[$] + 1;
          expected.push_back({1'b0, value});
          unload_queue.push_back(value);
          unload_due.push_back(due);
        end
      end
    end
    if (n < 5500 && $urandom_range(1)) begin
      int op;
      int beats;
      op = $urandom_range(1);
      beats = (op == 1) ? $urandom_range(1, 4) : 1;
      if (credits >= beats) begin
        command_valid = 1;
        command_op = op;
        command_cluster = $urandom;
        command_beats = beats;
        command_status = {$urandom, $urandom};
        credits -= beats;
        issued++;
        if (op == 0) begin
          expected.push_back({1'b1, command_status});
        end else begin
          int due;
          due = cycle + $urandom_range(2, 8);   // the bank sees a command at least four cycles before its beats
          if (decision_due.size() != 0 && decision_due[$] >= due) due = decision_due[$] + 1;
          for (int b = 0; b < beats; b++) begin
            logic [63:0] value;
            value = {$urandom, $urandom};
            expected.push_back({1'b0, value});
            decision_queue.push_back(value);
            decision_cluster_queue.push_back(command_cluster);
            decision_due.push_back(due + b);
          end
        end
      end
    end
  end
  command_valid = 0;
  unload_reserve = 0;
  m_bits_tready = 1;
  repeat (100) @(negedge clk);
  if (expected.size() != 0) begin
    errors++;
    $display("%0d beats never left", expected.size());
  end
  if (credits != 8) begin
    errors++;
    $display("credits at the end are %0d", credits);
  end
  $display("%0d commands, %0d beats", issued, beats_out);
  if (errors == 0 && beats_out > 1000) $display("BENCH PASS");
  else $display("BENCH FAIL %0d errors", errors);
  $finish;
end

endmodule
