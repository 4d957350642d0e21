// Unit testbench of the packet parser.
`timescale 1ns/1ps

module packet_parser_tb;

  reg clk = 1'b0;
  always #0.4545 clk = ~clk;

  reg          rst_n = 1'b0;
  reg  [127:0] beat_data = 128'd0;
  reg          beat_last = 1'b0;
  reg          beat_valid = 1'b0;
  wire         beat_ready;
  wire         parse_valid;
  reg          parse_ready = 1'b0;
  wire [127:0] parse_data;
  wire         parse_header;
  wire         parse_end;
  wire [1:0]   parse_status;

  packet_parser dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .parse_valid  (parse_valid),
    .parse_ready  (parse_ready),
    .parse_data   (parse_data),
    .parse_header (parse_header),
    .parse_end    (parse_end),
    .parse_status (parse_status)
  );

  // STREAM AND EXPECTED OFFERS
  // input entry: {last, data}; expected entry: {header, end, status, data}
  reg [128:0] stream [$];
  reg [131:0] expected [$];
  integer errors = 0;
  integer offers = 0;
  integer count_status [0:2];
  integer valid_percent = 70;
  integer ready_percent = 70;

  task automatic add_packet(input integer kind, input integer serial);
    reg [127:0] header;
    reg [3:0]   packet_type;
    integer     length;
    integer     beats;
    integer     b;
    reg [127:0] word;
    reg         last;
    begin
      packet_type = 4'd1 + 4'($urandom % 4);
      length = $urandom % 6;
      beats = length + 1;
      case (kind)
        1: packet_type = (($urandom % 2) == 0) ? 4'd0 : 4'd5 + 4'($urandom % 11);
        2: beats = 1 + ($urandom % (length + 1));
        3: beats = length + 2 + ($urandom % 3);
        default: ;
      endcase
      if (kind == 2 && beats == length + 1)
        beats = (length == 0) ? 1 : length;
      if (kind == 4) begin
        length = 16'hFFFF;
        beats = 3;
      end
      header = {$urandom, $urandom, $urandom, $urandom};
      header[3:0] = packet_type;
      header[39:24] = 16'(length);
      header[127:96] = 32'(serial);
      for (b = 0; b < beats; b = b + 1) begin
        word = (b == 0) ? header : {32'(serial), 32'(b), $urandom, $urandom};
        last = (b == beats - 1);
        stream.push_back({last, word});
        if (packet_type == 4'd0 || packet_type > 4'd4) begin
          if (b == 0)
            expected.push_back({1'b1, 1'b1, 2'd2, word});
        end else if (b <= length) begin
          if (last)
            expected.push_back({b == 0, 1'b1, (b == length) ? 2'd0 : 2'd1, word});
          else if (b == length)
            expected.push_back({b == 0, 1'b1, 2'd1, word});
          else
            expected.push_back({b == 0, 1'b0, 2'd0, word});
        end
      end
    end
  endtask

  // SOURCE
  always @(posedge clk) begin
    if (beat_valid && beat_ready)
      void'(stream.pop_front());
    if (!beat_valid || beat_ready) begin
      beat_valid <= rst_n && stream.size() > ((beat_valid && beat_ready) ? 1 : 0) && ($urandom % 100) < valid_percent;
    end
  end

  always @(*) begin
    beat_data = 128'd0;
    beat_last = 1'b0;
    if (stream.size() != 0) begin
      beat_data = stream[0][127:0];
      beat_last = stream[0][128];
    end
  end

  // SINK
  reg [131:0] front;

  always @(posedge clk) begin
    if (parse_valid && parse_ready) begin
      offers = offers + 1;
      if (expected.size() == 0) begin
        errors = errors + 1;
        $display("ERROR unexpected offer %h", parse_data);
      end else begin
        front = expected.pop_front();
        if (front != {parse_header, parse_end, parse_status, parse_data}) begin
          errors = errors + 1;
          if (errors < 10)
            $display("ERROR offer h%0d e%0d s%0d %h, expected h%0d e%0d s%0d %h", parse_header, parse_end,
                     parse_status, parse_data, front[131], front[130], front[129:128], front[127:0]);
        end
        if (parse_end)
          count_status[parse_status] = count_status[parse_status] + 1;
      end
    end
    parse_ready <= ($urandom % 100) < ready_percent;
  end

  // TEST
  integer i;
  integer seed;
  integer n;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    count_status[0] = 0;
    count_status[1] = 0;
    count_status[2] = 0;
    for (i = 0; i < 400; i = i + 1)
      add_packet(($urandom % 3 == 0) ? 0 : $urandom % 5, i);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    n = 0;
    while ((stream.size() != 0 || expected.size() != 0) && n < 20000) begin
      @(posedge clk);
      n = n + 1;
      if (n == 5000) begin
        valid_percent = 100;
        ready_percent = 100;
      end
    end
    if (stream.size() != 0 || expected.size() != 0) begin
      errors = errors + 1;
      $display("ERROR %0d beats and %0d offers left", stream.size(), expected.size());
    end
    if (count_status[0] == 0 || count_status[1] == 0 || count_status[2] == 0) begin
      errors = errors + 1;
      $display("ERROR an outcome was never seen");
    end
    $display("offers %0d correct %0d length %0d type %0d", offers, count_status[0], count_status[1], count_status[2]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
