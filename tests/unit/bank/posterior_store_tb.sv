// Posterior store against a word array: loads, rotated paired word writes, reads in both groups, and collisions.
module posterior_store_tb;

logic clk = 0;
logic rst_n = 0;
logic write_phase;
logic [1:0] read_enable = 0;
logic [7:0] read_row_0 = 0;
logic [7:0] read_row_1 = 0;
logic [1:0] read_valid;
logic [511:0] read_word_0;
logic [511:0] read_word_1;
logic word_valid = 0;
logic [8:0] word_address = 0;
logic [511:0] word_data = 0;
logic [11:0] word_shift = 0;
logic write_collision;
logic load_valid = 0;
logic [10:0] load_address = 0;
logic [127:0] load_data = 0;
logic load_ready;

posterior_store u_dut (
  .clk             (clk),
  .rst_n           (rst_n),
  .phase_rst_n     (rst_n),
  .scan_en         (1'b0),
  .test_mode       (1'b0),
  .write_phase     (write_phase),
  .read_enable     (read_enable),
  .read_row_0      (read_row_0),
  .read_row_1      (read_row_1),
  .read_valid      (read_valid),
  .read_word_0     (read_word_0),
  .read_word_1     (read_word_1),
  .word_valid      (word_valid),
  .word_address    (word_address),
  .word_data       (word_data),
  .word_shift      (word_shift),
  .write_collision (write_collision),
  .word_written    (),
  .load_valid      (load_valid),
  .load_address    (load_address),
  .load_data       (load_data),
  .load_ready      (load_ready),
  .load_written    ()
);

always #5 clk = ~clk;

localparam WORDS = 512;

logic [511:0] model [WORDS];
int touched [WORDS];            // cycle of the last write request to each word
int cycle = 0;
int errors = 0;
int reads_checked = 0;
int collisions = 0;
int loads_done = 0;

// expected read words, two cycles after the request
logic [511:0] expect_word [2][$];
int expect_cycle [2][$];

function automatic logic [511:0] random_word();
  logic [511:0] value;
  for (int i = 0; i < 16; i++)
    value[32*i +: 32] = $urandom;
  return value;
endfunction

// the word as stored: item i of the returned word moves to item i + shift
function automatic logic [511:0] restored(logic [511:0] value, logic [5:0] shift);
  logic [511:0] result;
  for (int i = 0; i < 64; i++)
    result[8*((i + shift) % 64) +: 8] = value[8*i +: 8];
  return result;
endfunction

always @(posedge clk) cycle <= cycle + 1;

// read checks
always @(negedge clk) begin
  if (rst_n) begin
    for (int g = 0; g < 2; g++) begin
      if (read_valid[g]) begin
        logic [511:0] got;
        got = g ? read_word_1 : read_word_0;
        if (expect_word[g].size() == 0) begin
          errors++;
          $display("unexpected read data in group %0d", g);
        end else begin
          if (expect_cycle[g][0] != cycle - 2) begin
            errors++;
            $display("read latency wrong in group %0d", g);
          end
          if (got !== expect_word[g][0]) begin
            errors++;
            if (errors < 5) $display("read mismatch group %0d at cycle %0d", g, cycle);
          end
          void'(expect_word[g].pop_front());
          void'(expect_cycle[g].pop_front());
          reads_checked++;
        end
      end
    end
    if (write_collision) begin
      collisions++;
      if (collisions > 1) $display("collision at cycle %0d address %0d", cycle, word_address);
    end
  end
end

task automatic step();
  @(negedge clk);
endtask

task automatic load_word(int address, logic [511:0] value);
  for (int beat = 0; beat < 4; beat++) begin
    load_valid = 1;
    load_address = {address[8:0], beat[1:0]};
    load_data = value[128*beat +: 128];
    do @(posedge clk); while (!load_ready);
    @(negedge clk);
  end
  load_valid = 0;
  model[address] = value;
  touched[address] = cycle;
  loads_done++;
endtask

// one read phase request of the given rows, checked against the model
task automatic request_read(logic [1:0] enable, int row_0, int row_1);
  read_enable = enable;
  read_row_0 = row_0;
  read_row_1 = row_1;
  for (int g = 0; g < 2; g++) begin
    if (enable[g]) begin
      expect_word[g].push_back(model[2 * (g ? row_1 : row_0) + g]);
      expect_cycle[g].push_back(cycle);
    end
  end
endtask

initial begin
  foreach (touched[i]) touched[i] = -100;
  repeat (3) step();
  rst_n = 1;
  step();

  // fill every word through the load path
  for (int a = 0; a < WORDS; a++)
    load_word(a, random_word());
  repeat (4) step();

  // read every word back, two groups at once
  for (int r = 0; r < 256; r++) begin
    while (write_phase) step();
    request_read(2'b11, r, 255 - r);
    step();
    read_enable = 0;
  end
  repeat (4) step();

  // loop traffic: paired word writes, reads of settled words, and loads in between
  begin
    int last_group = -1;
    bit last_in_write_phase = 0;
    for (int n = 0; n < 3000; n++) begin
      int group;
      word_valid = 0;
      read_enable = 0;
      if ($urandom_range(3) != 0) begin
        group = $urandom_range(1);
        // a word taken at the end of a write phase waits through the read phase, so its group must not repeat
        if (group == last_group && last_in_write_phase) group = 1 - group;
        word_address = {$urandom_range(255), group[0]};
        word_data = random_word();
        word_shift = {6'($urandom), 6'($urandom)};
        word_valid = 1;
        model[word_address] = restored(word_data, word_shift[6*group +: 6]);
        touched[word_address] = cycle;
        last_group = group;
        last_in_write_phase = write_phase;
      end else begin
        last_group = -1;
      end
      if (!write_phase) begin
        logic [1:0] enable;
        int row [2];
        enable = 0;
        for (int g = 0; g < 2; g++) begin
          row[g] = $urandom_range(255);
          if ($urandom_range(1) && cycle - touched[2 * row[g] + g] > 6) enable[g] = 1;
        end
        request_read(enable, row[0], row[1]);
      end
      step();
    end
    word_valid = 0;
    read_enable = 0;
  end

  // loads under full loop traffic wait for a free group but are never lost
  fork
    begin
      for (int a = 0; a < 8; a++) load_word(100 + a, random_word());
    end
    begin
      for (int n = 0; n < 200; n++) begin
        word_valid = 1;
        word_address = {8'd7, n[0]};
        word_data = random_word();
        model[word_address] = restored(word_data, word_shift[6*n[0] +: 6]);
        step();
        if (n > 40 && loads_done < 8 + WORDS && n % 16 == 0) begin
          // leave one write phase of each group free now and then
          word_valid = 0;
          step();
          step();
        end
      end
      word_valid = 0;
    end
  join
  repeat (6) step();
  if (collisions != 0) begin
    errors++;
    $display("collision flagged for legal traffic");
  end

  // final sweep
  for (int r = 0; r < 256; r++) begin
    while (write_phase) step();
    request_read(2'b11, r, r);
    step();
    read_enable = 0;
  end
  repeat (4) step();

  // a same-group word right after a write phase arrival is flagged
  while (!write_phase) step();
  word_valid = 1;
  word_address = 9'd10;
  step();
  word_address = 9'd12;
  step();
  word_valid = 0;
  step();
  if (collisions != 1) begin
    errors++;
    $display("collision not flagged once (%0d)", collisions);
  end

  $display("%0d reads checked, %0d loads", reads_checked, loads_done);
  if (errors == 0 && reads_checked > 1000) $display("BENCH PASS");
  else $display("BENCH FAIL %0d errors", errors);
  $finish;
end

initial begin
  #1000000;
  $display("BENCH FAIL watchdog");
  $finish;
end

endmodule
