// Unit testbench of the input FIFO and its reset handshake.
`timescale 1ns/1ps

module input_fifo_tb;

  localparam real CLK_HALF = 0.4545;
  localparam real LINK_HALF = 0.678;

  // CLOCKS
  reg clk = 1'b0;
  reg link_clk = 1'b0;
  real link_phase_ns;

  initial begin
    link_phase_ns = 0.1 + ($urandom % 1000) / 1000.0;
    #(link_phase_ns);
    forever #(LINK_HALF) link_clk = ~link_clk;
  end

  always #(CLK_HALF) clk = ~clk;

  // DUT
  reg          rst_n = 1'b0;
  reg          link_rst_n = 1'b0;
  reg  [127:0] s_llr_tdata = 128'd0;
  reg          s_llr_tvalid = 1'b0;
  reg          s_llr_tlast = 1'b0;
  wire         s_llr_tready;
  wire         core_rst_n;
  wire [127:0] beat_data;
  wire         beat_last;
  wire         beat_valid;
  reg          beat_ready = 1'b0;

  input_fifo dut (
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .s_llr_tdata  (s_llr_tdata),
    .s_llr_tvalid (s_llr_tvalid),
    .s_llr_tlast  (s_llr_tlast),
    .s_llr_tready (s_llr_tready),
    .core_rst_n   (core_rst_n),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready)
  );

  // STIMULUS CONTROLS
  integer errors = 0;
  integer valid_percent = 70;
  integer ready_percent = 70;
  integer sent = 0;
  integer received = 0;
  integer dropped = 0;
  integer flushed = 0;
  reg     traffic = 1'b0;
  reg     started = 1'b0;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      if (errors < 10)
        $display("ERROR %0t ns: %s", $realtime, message);
    end
  endtask

  // MASTER
  // Beat word: packet number, beat number, length, sequence number.
  integer packet = 0;
  integer beat_index = 0;
  integer packet_length = 4;
  integer sequence_number = 0;
  reg [128:0] expected [$];

  function automatic [127:0] make_beat(input integer p, input integer b, input integer s);
    make_beat = {32'(p), 32'(b), 32'(s), 32'hA5C3_0000 ^ 32'(s * 7919)};
  endfunction

  always @(posedge link_clk) begin
    if (s_llr_tvalid && s_llr_tready) begin
      if (!started)
        fail("beat accepted during power-up");
      if (!core_rst_n)
        fail("beat accepted while the core logic is in reset");
      // after a flush, a cut packet is discarded up to its TLAST unless both resets were applied
      if (check_drop && dut.dropping != cut_pending)
        fail($sformatf("dropping is %0d, expected %0d", dut.dropping, cut_pending));
      if (s_llr_tlast)
        cut_pending = 1'b0;
      bench_inside = ~s_llr_tlast;
      if (dut.dropping)
        dropped = dropped + 1;
      else
        expected.push_back({s_llr_tlast, s_llr_tdata});
      sent = sent + 1;
      sequence_number = sequence_number + 1;
      if (s_llr_tlast) begin
        packet = packet + 1;
        beat_index = 0;
        packet_length = 1 + ($urandom % 12);
      end else begin
        beat_index = beat_index + 1;
      end
    end
    // a beat once offered stays until it is taken
    if (!s_llr_tvalid || s_llr_tready) begin
      s_llr_tvalid <= traffic && (($urandom % 100) < valid_percent);
      s_llr_tdata <= make_beat(packet, beat_index, sequence_number);
      s_llr_tlast <= (beat_index == packet_length - 1);
    end
  end

  // CONSUMER
  reg [128:0] front;

  always @(posedge clk) begin
    if (started && beat_valid && beat_ready) begin
      if (expected.size() == 0) begin
        fail("beat popped with none expected");
      end else begin
        front = expected.pop_front();
        if (front != {beat_last, beat_data})
          fail($sformatf("beat %h expected %h", {beat_last, beat_data}, front));
      end
      received = received + 1;
    end
    if (started && !core_rst_n && beat_valid)
      fail("beat offered while the core logic is in reset");
    beat_ready <= (($urandom % 100) < ready_percent);
  end

  // The flush discards everything accepted before the core logic entered reset.
  reg bench_inside = 1'b0;
  reg cut_pending = 1'b0;
  reg check_drop = 1'b0;
  reg both_scenario = 1'b0;

  always @(negedge core_rst_n) begin
    flushed = flushed + expected.size();
    expected.delete();
    if (both_scenario)
      bench_inside = 1'b0;
    cut_pending = bench_inside;
  end

  // TREADY BOUNDS
  real link_fall_ns;
  real core_fall_ns;
  real link_rise_ns;
  real core_rise_ns;
  reg  watch_link = 1'b0;
  reg  watch_core = 1'b0;

  always @(negedge link_rst_n) begin
    link_fall_ns = $realtime;
    watch_link = 1'b1;
  end

  always @(negedge rst_n) begin
    core_fall_ns = $realtime;
    watch_core = 1'b1;
  end

  always @(posedge link_clk) begin
    if (watch_link && s_llr_tready && $realtime - link_fall_ns > 2 * 2 * LINK_HALF + 0.01)
      fail("tready still high 2 link cycles after link_rst_n fell");
    if (watch_core && s_llr_tready && $realtime - core_fall_ns > 5 * 2 * CLK_HALF + 4 * 2 * LINK_HALF + 0.01)
      fail("tready still high 5 clk + 4 link cycles after rst_n fell");
    if (!s_llr_tready) begin
      watch_link = 1'b0;
      watch_core = 1'b0;
    end
  end

  // RESET PULSES
  task automatic link_reset(input integer link_cycles);
    begin
      link_rst_n = 1'b0;
      #(link_cycles * 2 * LINK_HALF);
      link_rst_n = 1'b1;
      link_rise_ns = $realtime;
    end
  endtask

  task automatic core_reset(input integer core_cycles);
    begin
      rst_n = 1'b0;
      #(core_cycles * 2 * CLK_HALF);
      rst_n = 1'b1;
      core_rise_ns = $realtime;
    end
  endtask

  task automatic both_reset(input integer core_cycles, input integer link_cycles, input real offset_ns);
    begin
      fork
        core_reset(core_cycles);
        begin
          #(offset_ns);
          link_reset(link_cycles);
        end
      join
    end
  endtask

  // Waits until the FIFO has drained with the master quiet.
  task automatic drain;
    integer n;
    begin
      traffic = 1'b0;
      n = 0;
      while ((s_llr_tvalid || expected.size() != 0 || beat_valid) && n < 5000) begin
        @(posedge clk);
        n = n + 1;
      end
      if (n >= 5000)
        fail($sformatf("FIFO did not drain, %0d beats left", expected.size()));
    end
  endtask

  // After a release the first tready edge must come within the specified time.
  task automatic expect_ready(input real limit_ns, input string what);
    real start_ns;
    begin
      start_ns = $realtime;
      while (!s_llr_tready && $realtime - start_ns < limit_ns + 20.0) begin
        @(posedge link_clk);
        #0.05;
      end
      if (!s_llr_tready)
        fail({"tready did not rise after ", what});
      else if ($realtime - start_ns > limit_ns + 0.06)
        fail($sformatf("tready rose %0.3f ns after %s", $realtime - start_ns, what));
    end
  endtask

  // TESTS
  string test;
  integer seed;
  integer i;
  integer wait_cycles;
  integer full_seen;

  always @(posedge link_clk)
    if (!s_llr_tready && s_llr_tvalid && core_rst_n && link_rst_n && !dut.resync && !dut.core_req_seen)
      full_seen = full_seen + 1;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "traffic";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    full_seen = 0;

    // power-up: both resets together
    #(30 * 2 * LINK_HALF);
    both_reset(24, 16, 0.0);
    expect_ready(4 * 2 * CLK_HALF + 4 * 2 * LINK_HALF, "power-up");
    started = 1'b1;
    traffic = 1'b1;

    if (test == "traffic") begin
      // normal flow, then a stalled consumer that fills the FIFO
      #(2000);
      ready_percent = 0;
      valid_percent = 100;
      #(400);
      if (full_seen == 0)
        fail("FIFO never became full");
      // 128 entries and the output register
      if (expected.size() != 129)
        fail($sformatf("FIFO held %0d beats when full", expected.size()));
      ready_percent = 100;
      #(400);
      valid_percent = 70;
      ready_percent = 50;
      #(1000);
    end

    if (test == "link_reset") begin
      // link reset alone mid-traffic: back-pressure only, no beat lost
      for (i = 0; i < 40; i = i + 1) begin
        #(20 + ($urandom % 200) / 10.0);
        valid_percent = (i % 2) ? 100 : 60;
        link_reset(2 + ($urandom % 20));
        expect_ready(4 * 2 * LINK_HALF, "link reset");
      end
      if (flushed != 0 || dropped != 0)
        fail("a link reset alone lost beats");
    end

    if (test == "core_reset") begin
      check_drop = 1'b1;
      // core reset alone mid-traffic, at the minimum length and longer
      for (i = 0; i < 40; i = i + 1) begin
        #(20 + ($urandom % 200) / 10.0);
        valid_percent = (i % 2) ? 100 : 60;
        core_reset((i < 20) ? 24 : 24 + ($urandom % 40));
        expect_ready(4 * 2 * CLK_HALF + 4 * 2 * LINK_HALF + 2 * 2 * LINK_HALF, "core reset");
      end
      if (flushed == 0)
        fail("no core reset flushed a beat");
      if (dropped == 0)
        fail("no cut packet was dropped");
    end

    if (test == "both") begin
      check_drop = 1'b1;
      both_scenario = 1'b1;
      // both resets over a common interval, either order; nothing is dropped afterwards
      for (i = 0; i < 30; i = i + 1) begin
        #(20 + ($urandom % 200) / 10.0);
        dropped = 0;
        both_reset(24 + 16 + ($urandom % 8), 16 + 16, -0.0 + ($urandom % 100) / 10.0);
        expect_ready(4 * 2 * CLK_HALF + 6 * 2 * LINK_HALF, "both resets");
        #(200);
        if (dropped != 0)
          fail("a beat was dropped after both resets");
      end
    end

    if (test == "sweep") begin
      // each reset at every phase of the traffic, with the master always valid
      valid_percent = 100;
      ready_percent = 90;
      for (i = 0; i < 60; i = i + 1) begin
        #(10 + i * 0.113);
        case (i % 3)
          0: link_reset(2 + (i % 5));
          1: core_reset(24 + (i % 7));
          default: both_reset(40, 32, (i % 11) * 0.7);
        endcase
      end
    end

    if (test == "overlap") begin
      // a link reset that begins around the end of a core reset, at every phase of the handshake
      valid_percent = 100;
      ready_percent = 80;
      for (i = 0; i < 80; i = i + 1) begin
        #(40 + ($urandom % 100) / 10.0);
        fork
          core_reset(24);
          begin
            #(24 * 2 * CLK_HALF + i * 0.25);
            link_reset(16);
          end
        join
      end
    end

    drain();
    if (errors == 0 && received == 0)
      fail("no beat received");
    $display("sent %0d received %0d dropped %0d flushed %0d full %0d", sent, received, dropped, flushed, full_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
