// Message bank partition: posterior and check stores, rotators, window permutation and output packer.
module message_bank (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [5:0]    scan_in,
    output wire [5:0]    scan_out,

    // CLUSTER 0
    output wire [127:0]  c0_post_out,
    output wire          c0_post_out_valid,
    output wire          c0_post_out_first,
    output wire          c0_post_out_last,
    output wire          c0_post_out_slot,
    output wire [19:0]   c0_post_out_info,
    input  wire [127:0]  c0_post_in,
    input  wire          c0_post_in_valid,
    input  wire          c0_post_in_first,
    input  wire          c0_post_in_last,
    input  wire          c0_post_in_slot,
    output wire [127:0]  c0_msg_out,
    output wire          c0_msg_out_valid,
    output wire          c0_msg_out_first,
    output wire          c0_msg_out_last,
    input  wire [127:0]  c0_msg_in,
    input  wire          c0_msg_in_valid,
    input  wire          c0_msg_in_first,
    input  wire          c0_msg_in_last,
    input  wire [17:0]   c0_msg_in_info,

    // CLUSTER 1
    output wire [127:0]  c1_post_out,
    output wire          c1_post_out_valid,
    output wire          c1_post_out_first,
    output wire          c1_post_out_last,
    output wire          c1_post_out_slot,
    output wire [19:0]   c1_post_out_info,
    input  wire [127:0]  c1_post_in,
    input  wire          c1_post_in_valid,
    input  wire          c1_post_in_first,
    input  wire          c1_post_in_last,
    input  wire          c1_post_in_slot,
    output wire [127:0]  c1_msg_out,
    output wire          c1_msg_out_valid,
    output wire          c1_msg_out_first,
    output wire          c1_msg_out_last,
    input  wire [127:0]  c1_msg_in,
    input  wire          c1_msg_in_valid,
    input  wire          c1_msg_in_first,
    input  wire          c1_msg_in_last,
    input  wire [17:0]   c1_msg_in_info,

    // CLUSTER 2
    output wire [127:0]  c2_post_out,
    output wire          c2_post_out_valid,
    output wire          c2_post_out_first,
    output wire          c2_post_out_last,
    output wire          c2_post_out_slot,
    output wire [19:0]   c2_post_out_info,
    input  wire [127:0]  c2_post_in,
    input  wire          c2_post_in_valid,
    input  wire          c2_post_in_first,
    input  wire          c2_post_in_last,
    input  wire          c2_post_in_slot,
    output wire [127:0]  c2_msg_out,
    output wire          c2_msg_out_valid,
    output wire          c2_msg_out_first,
    output wire          c2_msg_out_last,
    input  wire [127:0]  c2_msg_in,
    input  wire          c2_msg_in_valid,
    input  wire          c2_msg_in_first,
    input  wire          c2_msg_in_last,
    input  wire [17:0]   c2_msg_in_info,

    // CLUSTER 3
    output wire [127:0]  c3_post_out,
    output wire          c3_post_out_valid,
    output wire          c3_post_out_first,
    output wire          c3_post_out_last,
    output wire          c3_post_out_slot,
    output wire [19:0]   c3_post_out_info,
    input  wire [127:0]  c3_post_in,
    input  wire          c3_post_in_valid,
    input  wire          c3_post_in_first,
    input  wire          c3_post_in_last,
    input  wire          c3_post_in_slot,
    output wire [127:0]  c3_msg_out,
    output wire          c3_msg_out_valid,
    output wire          c3_msg_out_first,
    output wire          c3_msg_out_last,
    input  wire [127:0]  c3_msg_in,
    input  wire          c3_msg_in_valid,
    input  wire          c3_msg_in_first,
    input  wire          c3_msg_in_last,
    input  wire [17:0]   c3_msg_in_info,

    // SEQUENCER
    input  wire [1:0]    ctrl_mode,
    input  wire [1:0]    ctrl_post_read,
    input  wire [7:0]    ctrl_post_row_0,
    input  wire [7:0]    ctrl_post_row_1,
    input  wire          ctrl_post_first_group,
    input  wire [5:0]    ctrl_post_rotation_0,
    input  wire [5:0]    ctrl_post_rotation_1,
    input  wire [1:0]    ctrl_post_target,
    input  wire          ctrl_post_write_back,
    input  wire [11:0]   ctrl_post_side_0,
    input  wire [11:0]   ctrl_post_side_1,
    input  wire [19:0]   ctrl_turbo_info,
    input  wire [2:0]    ctrl_check_op,
    input  wire [7:0]    ctrl_check_address,
    input  wire [2:0]    ctrl_check_side,
    input  wire [4:0]    ctrl_perm_square,
    input  wire [2:0]    ctrl_perm_windows,
    input  wire          ctrl_out_valid,
    input  wire          ctrl_out_op,
    input  wire [63:0]   ctrl_out_status,
    input  wire [1:0]    ctrl_out_cluster,
    input  wire [2:0]    ctrl_out_beats,
    output reg           stat_out_taken,
    output reg           stat_check_idle,
    output reg           stat_collision,

    // LOAD
    input  wire          load_valid,
    input  wire [10:0]   load_address,
    input  wire [127:0]  load_data,
    output reg  [3:0]    load_credit,

    // OUTPUT STREAM
    output wire [63:0]   m_bits_tdata,
    output wire          m_bits_tvalid,
    output wire          m_bits_tlast,
    input  wire          m_bits_tready
);

    localparam MODE_LDPC = 2'd1;
    localparam MODE_TURBO = 2'd2;
    localparam MODE_VITERBI = 2'd3;

    localparam TARGET_CLUSTERS = 2'd0;
    localparam TARGET_UNLOAD = 2'd1;

    localparam CHECK_RECORD = 3'd1;
    localparam CHECK_ZERO = 3'd2;
    localparam CHECK_TURBO = 3'd3;
    localparam CHECK_UNLOAD = 3'd4;
    localparam CHECK_STEP_UNLOAD = 3'd5;  // turbo step with zero a priori values beside an unload read

    // Chains are stitched after placement.
    assign scan_out = 6'b000000;

    // RESET REGISTERS
    // The reset port is registered like every other port, in one copy for each group of logic, so that no
    // path runs from the pin into the whole bank. Only the posterior phase takes the pin itself, so that it
    // keeps the sequencer's phase. The rest leaves reset one cycle later, before any command can arrive.
    reg       reset_port_n;
    reg       reset_command_n;
    reg       reset_post_n;
    reg       reset_load_n;
    reg       reset_return_n;
    reg       reset_turbo_n;
    reg       reset_output_n;
    reg       reset_unload_n;
    reg       reset_packer_n;
    reg [3:0] reset_check_n;   // one for each cluster's check port
    reg [3:0] reset_side_n;    // one for each cluster's port sideband

    always @(posedge clk) begin
        reset_port_n <= rst_n;
        reset_command_n <= rst_n;
        reset_post_n <= rst_n;
        reset_load_n <= rst_n;
        reset_return_n <= rst_n;
        reset_turbo_n <= rst_n;
        reset_output_n <= rst_n;
        reset_unload_n <= rst_n;
        reset_packer_n <= rst_n;
        reset_check_n <= {4{rst_n}};
        reset_side_n <= {4{rst_n}};
    end

    // CLUSTER INPUT REGISTERS
    // No input register has a clock gate, because a gate's clock arrives well ahead of the registers' mean,
    // against which the port budget counts, so a gate enabled by a pin would lose that gap. The data registers
    // load at every edge, and the logic behind them qualifies their data with the registered valid.
    wire [511:0] post_in_pins = {c3_post_in, c2_post_in, c1_post_in, c0_post_in};
    wire [3:0]   post_in_valid_pins = {c3_post_in_valid, c2_post_in_valid, c1_post_in_valid, c0_post_in_valid};
    wire [511:0] msg_in_pins = {c3_msg_in, c2_msg_in, c1_msg_in, c0_msg_in};
    wire [3:0]   msg_in_valid_pins = {c3_msg_in_valid, c2_msg_in_valid, c1_msg_in_valid, c0_msg_in_valid};
    wire [3:0]   msg_in_first_pins = {c3_msg_in_first, c2_msg_in_first, c1_msg_in_first, c0_msg_in_first};
    wire [31:0]  msg_in_row_pins = {c3_msg_in_info[7:0], c2_msg_in_info[7:0], c1_msg_in_info[7:0], c0_msg_in_info[7:0]};

    // The clusters run in step. Each cluster's own byte sideband steers its own check macros, and cluster 0's
    // stands for all four elsewhere.
    reg  [3:0]   post_in_valid;
    reg  [3:0]   msg_in_valid;
    reg  [3:0]   msg_in_first;
    reg  [31:0]  msg_in_row;
    reg  [79:0]  msg_in_map;        // a and b of a returned turbo step, eight copies
    reg  [511:0] msg_in_data;

    always @(posedge clk) begin
        if (!reset_port_n) begin
            post_in_valid <= 4'b0000;
            msg_in_valid <= 4'b0000;
            msg_in_first <= 4'b0000;
        end else begin
            post_in_valid <= post_in_valid_pins;
            msg_in_valid <= msg_in_valid_pins;
            msg_in_first <= msg_in_first_pins;
        end
    end

    always @(posedge clk) begin
        msg_in_map <= {8{c0_msg_in_info[17:8]}};
        msg_in_row <= msg_in_row_pins;
        msg_in_data <= msg_in_pins;
    end

    // COMMAND REGISTER
    // Stage 1 holds the sequencer's command of edge e from edge e + 1. The posterior and check macros take
    // their addresses from it directly and sample them at e + 2.
    reg  [1:0]   mode;
    reg  [1:0]   post_read;
    reg  [7:0]   post_row_0;
    reg  [7:0]   post_row_1;
    reg          first_group_field;
    reg  [5:0]   rotation_0;
    reg  [5:0]   rotation_1;
    reg  [1:0]   target;
    reg          write_back;
    reg  [11:0]  side_0;
    reg  [11:0]  side_1;
    reg  [19:0]  turbo_info;
    reg  [79:0]  turbo_map;         // a and b of the step, eight copies for the gather network
    reg  [2:0]   check_op;
    reg  [2:0]   check_side;
    reg  [39:0]  perm_square;       // eight copies for the networks' port groups
    reg  [23:0]  perm_windows;
    reg          out_valid;
    reg          out_op;
    reg  [63:0]  out_status;
    reg  [1:0]   out_cluster;
    reg  [2:0]   out_beats;

    always @(posedge clk) begin
        if (!reset_command_n) begin
            mode <= 2'd0;
            post_read <= 2'b00;
            check_op <= 3'd0;
            out_valid <= 1'b0;
            write_back <= 1'b0;
        end else begin
            mode <= ctrl_mode;
            post_read <= ctrl_post_read;
            check_op <= ctrl_check_op;
            out_valid <= ctrl_out_valid;
            write_back <= ctrl_post_write_back;
        end
    end

    always @(posedge clk) begin
        post_row_0 <= ctrl_post_row_0;
        post_row_1 <= ctrl_post_row_1;
        first_group_field <= ctrl_post_first_group;
        rotation_0 <= ctrl_post_rotation_0;
        rotation_1 <= ctrl_post_rotation_1;
        target <= ctrl_post_target;
        side_0 <= ctrl_post_side_0;
        side_1 <= ctrl_post_side_1;
        turbo_info <= ctrl_turbo_info;
        turbo_map <= {8{ctrl_turbo_info[17:8]}};
        check_side <= ctrl_check_side;
        perm_square <= {8{ctrl_perm_square}};
        perm_windows <= {8{ctrl_perm_windows}};
        out_op <= ctrl_out_op;
        out_cluster <= ctrl_out_cluster;
        out_beats <= ctrl_out_beats;
        out_status <= ctrl_out_status;
    end

    // A read of one group takes that group as its first, whatever ctrl_post_first_group says.
    wire first_group = (post_read == 2'b11) ? first_group_field : post_read[1];

    wire is_ldpc = mode == MODE_LDPC;
    wire is_turbo = mode == MODE_TURBO;
    wire is_viterbi = mode == MODE_VITERBI;

    wire post_command = post_read != 2'b00;
    // A step with zero a priori values reads nothing, so that its edge stays free for a result write.
    wire step_op = (check_op == CHECK_TURBO) | (check_op == CHECK_STEP_UNLOAD);
    wire unload_op = (check_op == CHECK_UNLOAD) | (check_op == CHECK_STEP_UNLOAD);
    wire turbo_step = is_turbo & step_op;
    wire check_read = (check_op == CHECK_RECORD) | ((check_op == CHECK_TURBO) & ~check_side[2]) | unload_op;

    // COMMAND PIPELINE
    // Stage 2 is the macros' sampling edge, stage 3 the read registers, stage 4 the second slot.
    reg          slot_0_stage_3;    // a word for the clusters passes the forward rotator
    reg          slot_1_stage_3;
    reg          slot_1_stage_4;
    reg          unload_stage_3;    // LDPC unload words leave the read registers
    reg          unload_both_stage_3;
    reg          unload_stage_4;
    reg          turbo_stage_3;     // a turbo step builds its inputs
    reg          turbo_stage_4;
    reg          record_stage_3;    // LDPC record bytes leave the check read register
    reg          slot_0_stage_2;
    reg          slot_1_stage_2;
    reg          unload_stage_2;
    reg          unload_both_stage_2;
    reg          turbo_stage_2;
    reg          record_stage_2;
    reg          check_read_stage_2;

    always @(posedge clk) begin
        if (!reset_command_n) begin
            slot_0_stage_2 <= 1'b0;
            slot_1_stage_2 <= 1'b0;
            unload_stage_2 <= 1'b0;
            unload_both_stage_2 <= 1'b0;
            turbo_stage_2 <= 1'b0;
            record_stage_2 <= 1'b0;
            check_read_stage_2 <= 1'b0;
            slot_0_stage_3 <= 1'b0;
            slot_1_stage_3 <= 1'b0;
            unload_stage_3 <= 1'b0;
            unload_both_stage_3 <= 1'b0;
            turbo_stage_3 <= 1'b0;
            record_stage_3 <= 1'b0;
            slot_1_stage_4 <= 1'b0;
            unload_stage_4 <= 1'b0;
            turbo_stage_4 <= 1'b0;
        end else begin
            slot_0_stage_2 <= post_command & (target == TARGET_CLUSTERS) & ~turbo_step;
            slot_1_stage_2 <= post_command & (target == TARGET_CLUSTERS) & ~is_turbo;
            unload_stage_2 <= post_command & (target == TARGET_UNLOAD);
            unload_both_stage_2 <= (post_read == 2'b11) & (target == TARGET_UNLOAD);
            turbo_stage_2 <= turbo_step;
            record_stage_2 <= is_ldpc & ((check_op == CHECK_RECORD) | (check_op == CHECK_ZERO));
            check_read_stage_2 <= check_read;
            slot_0_stage_3 <= slot_0_stage_2;
            slot_1_stage_3 <= slot_1_stage_2;
            unload_stage_3 <= unload_stage_2;
            unload_both_stage_3 <= unload_both_stage_2;
            turbo_stage_3 <= turbo_stage_2;
            record_stage_3 <= record_stage_2;
            slot_1_stage_4 <= slot_1_stage_3;
            unload_stage_4 <= unload_both_stage_3;
            turbo_stage_4 <= turbo_stage_3;
        end
    end

    reg  [1:0]   read_stage_2;
    reg          first_group_stage_2;
    reg  [5:0]   rotation_0_stage_2;
    reg  [5:0]   rotation_1_stage_2;
    reg  [11:0]  side_0_stage_2;
    reg          interleaved_stage_2;   // side_0_stage_2[3] for the item select copies alone
    reg  [11:0]  side_1_stage_2;
    reg  [19:0]  turbo_info_stage_2;
    reg  [2:0]   check_side_stage_2;
    reg          zero_record_stage_2;
    reg  [1:0]   read_stage_3;
    reg          first_group_stage_3;
    reg  [11:0]  side_0_stage_3;
    reg  [11:0]  side_1_stage_3;
    reg  [19:0]  turbo_info_stage_3;
    reg  [1:0]   check_side_stage_3;
    reg          zero_record_stage_3;
    reg  [11:0]  side_0_stage_4;
    reg  [11:0]  side_1_stage_4;
    reg  [19:0]  turbo_info_stage_4;

    always @(posedge clk) begin
        read_stage_2 <= post_read;
        first_group_stage_2 <= first_group;
        rotation_0_stage_2 <= rotation_0;
        rotation_1_stage_2 <= rotation_1;
        side_0_stage_2 <= side_0;
        interleaved_stage_2 <= side_0[3];
        side_1_stage_2 <= side_1;
        turbo_info_stage_2 <= turbo_info;
        check_side_stage_2 <= check_side;
        zero_record_stage_2 <= check_op == CHECK_ZERO;
        read_stage_3 <= read_stage_2;
        first_group_stage_3 <= first_group_stage_2;
        side_0_stage_3 <= side_0_stage_2;
        side_1_stage_3 <= side_1_stage_2;
        turbo_info_stage_3 <= turbo_info_stage_2;
        check_side_stage_3 <= check_side_stage_2[1:0];
        zero_record_stage_3 <= zero_record_stage_2;
        side_0_stage_4 <= side_0_stage_3;
        side_1_stage_4 <= side_1_stage_3;
        turbo_info_stage_4 <= turbo_info_stage_3;
    end

    // POSTERIOR STORE
    wire         write_phase;
    wire [511:0] read_word_0;
    wire [511:0] read_word_1;
    wire [511:0] read_data_0;
    wire [511:0] read_data_1;
    wire [511:0] check_read_data;
    wire         word_valid;
    wire [8:0]   word_address;
    wire [511:0] word_data;
    wire [11:0]  word_shift;
    wire         write_collision;
    wire [1:0]   word_written;
    wire         load_queued;
    wire [138:0] load_head;
    wire         store_load_ready;
    wire [3:0]   store_load_written;

    posterior_store u_posterior (
        .clk             (clk),
        .rst_n           (reset_post_n),
        .phase_rst_n     (rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .write_phase     (write_phase),
        .read_enable     (post_read),
        .read_row_0      (post_row_0),
        .read_row_1      (post_row_1),
        .read_valid      (),
        .read_word_0     (read_word_0),
        .read_word_1     (read_word_1),
        .read_data_0     (read_data_0),
        .read_data_1     (read_data_1),
        .word_valid      (word_valid),
        .word_address    (word_address),
        .word_data       (word_data),
        .word_shift      (word_shift),
        .write_collision (write_collision),
        .word_written    (word_written),
        .load_valid      (load_queued),
        .load_address    (load_head[138:128]),
        .load_data       (load_head[127:0]),
        .load_ready      (store_load_ready),
        .load_written    (store_load_written)
    );

    // A read command that reaches the macros in a write phase is lost.
    wire read_misphased = post_command & write_phase;

    // LOAD PORT
    // The bus runs on eight credits, returned as the count of beats written into their macros at each edge,
    // so the queue of eight behind the input register never overflows.
    reg          load_in_valid;
    reg  [10:0]  load_in_address;
    reg  [127:0] load_in_data;
    wire         load_empty;
    wire         load_overflow;

    always @(posedge clk) begin
        if (!reset_load_n) begin
            load_in_valid <= 1'b0;
            load_credit <= 4'd0;
        end else begin
            load_in_valid <= load_valid;
            load_credit <= store_load_written;
        end
    end

    always @(posedge clk) begin
        load_in_address <= load_address;
        load_in_data <= load_data;
    end

    register_fifo #(
        .WIDTH      (139),
        .DEPTH_BITS (3)
    ) u_load_queue (
        .clk       (clk),
        .rst_n     (reset_load_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .push      (load_in_valid),
        .push_data ({load_in_address, load_in_data}),
        .pop       (store_load_ready),
        .head      (load_head),
        .head_next (),
        .empty     (load_empty),
        .overflow  (load_overflow)
    );

    assign load_queued = ~load_empty;

    // FORWARD ROTATOR
    // Slot 0 takes the first group's word in stage 3, slot 1 the other word in stage 4. The rotation is
    // settled two cycles ahead and then copied, because it fans out to every bit of the rotator.
    wire         forward_second = slot_1_stage_4;
    wire         early_second = slot_1_stage_2;
    wire         early_group = early_second ? ~first_group_stage_2 : first_group;
    wire [5:0]   early_rotation_0 = early_second ? rotation_0_stage_2 : rotation_0;
    wire [5:0]   early_rotation_1 = early_second ? rotation_1_stage_2 : rotation_1;
    reg  [5:0]   next_shift;
    reg  [191:0] forward_shift;     // one copy for each two items

    always @(posedge clk) begin
        next_shift <= early_group ? early_rotation_1 : early_rotation_0;
        forward_shift <= {32{next_shift}};
    end

    // FORWARD BUS
    // The rotator and the gather network never take a word in the same cycle, because a block of another
    // mode is dispatched only when every block in flight has retired. They share one 512-bit bus from the
    // macros to the clusters' port registers, driven by a register of its own: the first group's word or
    // the check word from the macros at the read edge, the second word from its read register a cycle
    // later. A bus driven by logic was copied by synthesis for its 40 loads a bit, and each copy crossed
    // the bank on its own tracks.
    wire         forward_take = turbo_stage_2 | slot_0_stage_2 | slot_1_stage_3;
    wire         forward_clk;
    reg  [511:0] forward_source;
    wire [511:0] forward_rotated;

    clock_gate u_forward_gate (
        .clk       (clk),
        .rst_n     (reset_command_n),
        .enable    (forward_take),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (forward_clk)
    );

    always @(posedge forward_clk) begin
        if (turbo_stage_2) begin
            forward_source <= check_read_data;
        end else if (slot_1_stage_3) begin
            forward_source <= first_group_stage_3 ? read_word_0 : read_word_1;
        end else begin
            forward_source <= first_group_stage_2 ? read_data_1 : read_data_0;
        end
    end

    genvar c;
    genvar n;

    barrel_rotator #(
        .ITEMS      (64),
        .ITEM_BITS  (8),
        .SHIFT_BITS (6),
        .REVERSE    (0),
        .COPIES     (32)
    ) u_forward (
        .shift    (forward_shift),
        .data_in  (forward_source),
        .data_out (forward_rotated)
    );

    // TURBO POSTERIOR WORD
    // A step with a read takes the first word, the next step the word kept from that read: the second word
    // of the pair in the natural half, the upper half of the same parity-2 word in the interleaved half.
    reg          turbo_group;

    wire         step_has_read = read_stage_3 != 2'b00;

    // The selects of a step are settled one cycle ahead from stage 2, in one copy for each 64 bits of the
    // word, because each steers hundreds of bits.
    wire         next_has_read = read_stage_2 != 2'b00;
    wire         next_interleaved = side_0_stage_2[3];
    wire         kept_group = (turbo_stage_3 & step_has_read) ? first_group_stage_3 : turbo_group;
    wire         next_step_group = next_has_read ? first_group_stage_2 : (next_interleaved ? kept_group : ~kept_group);
    reg  [15:0]  step_group;        // one copy for each 32 bits
    reg  [15:0]  step_lower;        // interleaved parity from the lower half of the word read
    reg  [31:0]  step_interleaved;  // one copy for each item
    reg  [31:0]  step_zero;         // zero a priori values

    always @(posedge clk) begin
        step_group <= {16{next_step_group}};
        step_lower <= {16{next_interleaved & next_has_read}};
        step_interleaved <= {32{interleaved_stage_2}};
        step_zero <= {32{check_side_stage_2[2]}};
    end

    wire [511:0] step_word;

    generate
        for (n = 0; n < 16; n = n + 1) begin : g_step_word
            assign step_word[32*n +: 32] = step_group[n] ? read_word_1[32*n +: 32] : read_word_0[32*n +: 32];
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_turbo_n) begin
            turbo_group <= 1'b0;
        end else if (turbo_stage_3 & step_has_read) begin
            turbo_group <= first_group_stage_3;
        end
    end


    wire [255:0] step_parity;
    wire [255:0] step_systematic;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_turbo_slice
            wire [127:0] slice = step_word[128*c +: 128];
            assign step_parity[64*c +: 16] = step_lower[4*c] ? slice[15:0] : slice[79:64];
            assign step_parity[64*c + 16 +: 16] = step_lower[4*c + 1] ? slice[31:16] : slice[95:80];
            assign step_parity[64*c + 32 +: 16] = step_lower[4*c + 2] ? slice[47:32] : slice[111:96];
            assign step_parity[64*c + 48 +: 16] = step_lower[4*c + 3] ? slice[63:48] : slice[127:112];
            assign step_systematic[64*c +: 64] = slice[63:0];
        end
    endgenerate

    wire         parity_clk;
    reg  [255:0] parity;

    clock_gate u_parity_gate (
        .clk       (clk),
        .rst_n     (reset_turbo_n),
        .enable    (turbo_stage_3),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (parity_clk)
    );

    always @(posedge parity_clk) begin
        parity <= step_parity;
    end

    // POSTERIOR PORT REGISTERS
    wire         post_out_slot_0 = slot_0_stage_3;
    wire         post_out_slot_1 = forward_second;
    wire         post_out_turbo = turbo_stage_4;
    wire         post_out_load = post_out_slot_0 | post_out_slot_1 | post_out_turbo;
    wire [11:0]  post_out_side = post_out_slot_0 ? side_0_stage_3 : (post_out_slot_1 ? side_1_stage_4 : side_0_stage_4);
    wire [19:0]  post_out_turbo_info = post_out_slot_0 ? turbo_info_stage_3 : turbo_info_stage_4;
    wire [19:0]  post_out_info_next = is_turbo ? post_out_turbo_info : {12'd0, post_out_side[11:4]};
    wire [511:0] post_out_data_next;
    wire         post_out_clk;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_post_out_data
            wire [127:0] turbo_slice = {parity[64*c +: 64], 64'd0};
            assign post_out_data_next[128*c +: 128] = post_out_turbo ? turbo_slice : forward_rotated[128*c +: 128];
        end
    endgenerate

    clock_gate u_post_out_gate (
        .clk       (clk),
        .rst_n     (reset_output_n),
        .enable    (post_out_load),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (post_out_clk)
    );

    reg [511:0] post_out_data;

    always @(posedge post_out_clk) begin
        post_out_data <= post_out_data_next;
    end

    // One copy of the sideband for each cluster, placed at its pins.
    wire [3:0]  post_out_valid_port;
    wire [3:0]  post_out_first_port;
    wire [3:0]  post_out_last_port;
    wire [3:0]  post_out_slot_port;
    wire [79:0] post_out_info_port;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_post_out_side
            reg        valid;
            reg        first;
            reg        last;
            reg        slot;
            reg [19:0] info;

            always @(posedge clk) begin
                if (!reset_side_n[c]) begin
                    valid <= 1'b0;
                    first <= 1'b0;
                    last <= 1'b0;
                    slot <= 1'b0;
                    info <= 20'd0;
                end else begin
                    valid <= post_out_load & post_out_side[0];
                    first <= post_out_load & post_out_side[1];
                    last <= post_out_load & post_out_side[2];
                    slot <= post_out_load & post_out_side[3];
                    info <= post_out_load ? post_out_info_next : 20'd0;
                end
            end

            assign post_out_valid_port[c] = valid;
            assign post_out_first_port[c] = first;
            assign post_out_last_port[c] = last;
            assign post_out_slot_port[c] = slot;
            assign post_out_info_port[20*c +: 20] = info;
        end
    endgenerate

    assign c0_post_out = post_out_data[127:0];
    assign c1_post_out = post_out_data[255:128];
    assign c2_post_out = post_out_data[383:256];
    assign c3_post_out = post_out_data[511:384];
    assign {c3_post_out_valid, c2_post_out_valid, c1_post_out_valid, c0_post_out_valid} = post_out_valid_port;
    assign {c3_post_out_first, c2_post_out_first, c1_post_out_first, c0_post_out_first} = post_out_first_port;
    assign {c3_post_out_last, c2_post_out_last, c1_post_out_last, c0_post_out_last} = post_out_last_port;
    assign {c3_post_out_slot, c2_post_out_slot, c1_post_out_slot, c0_post_out_slot} = post_out_slot_port;
    assign {c3_post_out_info, c2_post_out_info, c1_post_out_info, c0_post_out_info} = post_out_info_port;

    // WRITE-BACK DESCRIPTORS
    // One entry per LDPC pair: rows, order and rotations. The returned slots of a pair follow
    // each other, the first always valid, so a pair is found without a sideband of its own.
    // The entry is pushed one cycle after its command, long before the pair returns. Each group's rotation
    // goes straight from the head register to the copies in its write register.
    wire [511:0] return_source;     // the LDPC word returned, or the turbo results while the scatter network takes them
    reg         descriptor_load;
    reg  [28:0] descriptor_push;

    always @(posedge clk) begin
        if (!reset_return_n) begin
            descriptor_load <= 1'b0;
        end else begin
            descriptor_load <= is_ldpc & post_command & (target == TARGET_CLUSTERS) & write_back;
        end
    end

    always @(posedge clk) begin
        descriptor_push <= {post_row_1, post_row_0, first_group, rotation_1, rotation_0};
    end
    wire [28:0] descriptor;
    wire        descriptor_empty;
    wire        descriptor_overflow;
    reg         return_second;
    wire        return_valid = is_ldpc & post_in_valid[0];
    wire        return_first = return_valid & ~return_second;
    wire        return_pop = return_second;

    register_fifo #(
        .WIDTH         (29),
        .DEPTH_BITS    (4),
        .HEAD_REGISTER (1)
    ) u_descriptors (
        .clk       (clk),
        .rst_n     (reset_return_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .push      (descriptor_load),
        .push_data (descriptor_push),
        .pop       (return_pop),
        .head      (descriptor),
        .head_next (),
        .empty     (descriptor_empty),
        .overflow  (descriptor_overflow)
    );

    always @(posedge clk) begin
        if (!reset_return_n) begin
            return_second <= 1'b0;
        end else begin
            return_second <= return_first;
        end
    end

    wire [7:0]  return_row_1 = descriptor[28:21];
    wire [7:0]  return_row_0 = descriptor[20:13];
    wire        return_first_group = descriptor[12];
    wire        return_group = return_second ? ~return_first_group : return_first_group;
    wire        return_orphan = return_valid & descriptor_empty;
    assign word_valid = return_valid & ~descriptor_empty;
    assign word_address = {return_group ? return_row_1 : return_row_0, return_group};
    assign word_data = return_source;
    assign word_shift = descriptor[11:0];

    // LOOP LATENCY CHECK
    // Every LDPC word that is written back must reach its macro at most d + 12 edges after its read, d
    // being the degree (words read) of its row. The bookkeeping is local to this block and only the
    // assertion reads it, so synthesis keeps none of it. Words of one group are written in read order. The
    // check arms after four reset cycles in a row and only through a pattern that the reset branch writes, so
    // a random start state with a stray reset sample does not judge registers that no reset has reached.
    localparam [31:0] LOOP_ARMED = 32'h5a3c_96e1;

    always @(posedge clk) begin : loop_latency
        reg [31:0] edge_number;
        reg [4:0]  row;
        reg [4:0]  degree [0:31];
        reg [31:0] read_edge [0:1][0:31];
        reg [4:0]  read_row [0:1][0:31];
        reg [5:0]  read_tail [0:1];
        reg [5:0]  read_head [0:1];
        reg [31:0] latency;
        reg [5:0]  limit;
        reg        in_time;
        reg [31:0] armed;
        reg [31:0] reset_cycles;
        integer    g;

        if (!reset_return_n) begin
            if (reset_cycles > 32'd4)
                reset_cycles = 32'd0;
            else if (reset_cycles < 32'd4)
                reset_cycles = reset_cycles + 32'd1;
            else
                armed = LOOP_ARMED;
            edge_number = 32'd0;
            row = 5'd0;
            for (g = 0; g < 2; g = g + 1) begin
                read_tail[g] = 6'd0;
                read_head[g] = 6'd0;
            end
        end else begin
            if (armed != LOOP_ARMED)
                reset_cycles = 32'd0;
            edge_number = edge_number + 32'd1;

            if (is_ldpc & post_command & (target == TARGET_CLUSTERS) & write_back) begin
                if (side_0[1]) begin
                    row = row + 5'd1;
                    degree[row] = 5'd0;
                end
                for (g = 0; g < 2; g = g + 1) begin
                    if (post_read[g]) begin
                        degree[row] = degree[row] + 5'd1;
                        read_edge[g][read_tail[g][4:0]] = edge_number;
                        read_row[g][read_tail[g][4:0]] = row;
                        read_tail[g] = read_tail[g] + 6'd1;
                    end
                end
            end

            in_time = 1'b1;
            for (g = 0; g < 2; g = g + 1) begin
                if (word_written[g]) begin
                    latency = edge_number - read_edge[g][read_head[g][4:0]];
                    limit = {1'b0, degree[read_row[g][read_head[g][4:0]]]} + 6'd12;
                    if ((read_head[g] == read_tail[g]) || (latency > {26'd0, limit})) begin
                        in_time = 1'b0;
                    end
                    read_head[g] = read_head[g] + 6'd1;
                end
            end
            loop_limit: assert (in_time || (armed != LOOP_ARMED));
        end
    end

    // CHECK STORE ACCESS
    // Each cluster's pair of check macros has its own copy of the access control (command registers, record
    // address queue, result queue), so that no select runs to all eight macros. Reads go first. LDPC record
    // bytes are written in the cycle they arrive, turbo results wait in their queue for a cycle without a read.
    wire [3:0]   check_enable;
    wire [3:0]   check_write;
    wire [31:0]  check_row;
    wire [511:0] check_write_data;
    wire [3:0]   check_idle;
    wire [3:0]   check_fault;
    wire [511:0] scattered;

    genvar h;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_check_port
            // The mode and operation are registered as they come and decoded behind the registers, so that
            // the pins reach registers alone.
            reg  [1:0]   port_mode;
            reg  [2:0]   port_op;
            reg  [7:0]   port_address;
            reg          port_first_byte;
            reg          port_zero;          // turbo step with zero a priori values
            reg  [15:0]  data_mode;          // one copy of the mode for each 16 write-data bits
            reg  [7:0]   port_interleaved;   // one copy for each 16 result bits

            always @(posedge clk) begin
                if (!reset_check_n[c]) begin
                    port_mode <= 2'd0;
                    port_op <= 3'd0;
                    data_mode <= 16'h0000;
                end else begin
                    port_mode <= ctrl_mode;
                    port_op <= ctrl_check_op;
                    data_mode <= {8{ctrl_mode}};
                end
            end

            wire port_ldpc = port_mode == MODE_LDPC;
            wire port_turbo = port_mode == MODE_TURBO;
            wire port_step = (port_op == CHECK_TURBO) | (port_op == CHECK_STEP_UNLOAD);
            wire port_read = (port_op == CHECK_RECORD) | ((port_op == CHECK_TURBO) & ~port_zero) |
                             (port_op == CHECK_UNLOAD) | (port_op == CHECK_STEP_UNLOAD);
            wire port_record = (port_op == CHECK_RECORD) | (port_op == CHECK_ZERO);  // LDPC record read or zero record

            always @(posedge clk) begin
                port_address <= ctrl_check_address;
                port_first_byte <= ctrl_check_side[0];
                port_zero <= ctrl_check_side[2];
            end

            always @(posedge clk) begin
                if (!reset_check_n[c]) begin
                    port_interleaved <= 8'h00;
                end else if (port_turbo & port_step) begin
                    port_interleaved <= {8{side_0[3]}};
                end
            end

            // LDPC record bytes
            wire       record_valid = port_ldpc & msg_in_valid[c];
            wire       record_first = record_valid & msg_in_first[c];
            wire [7:0] record_head;
            wire       record_empty;
            wire       record_overflow;
            reg  [7:0] record_pointer;
            wire [7:0] record_address = msg_in_first[c] ? record_head : record_pointer;

            register_fifo #(
                .WIDTH         (8),
                .DEPTH_BITS    (3),
                .HEAD_REGISTER (1)
            ) u_record_addresses (
                .clk       (clk),
                .rst_n     (reset_check_n[c]),
                .scan_en   (scan_en),
                .test_mode (test_mode),
                .push      (port_ldpc & port_record & port_first_byte),
                .push_data (port_address),
                .pop       (record_first),
                .head      (record_head),
                .head_next (),
                .empty     (record_empty),
                .overflow  (record_overflow)
            );

            // Both increments start from registers, so only the choice follows the first flag.
            wire [7:0] head_after = record_head + 8'd1;
            wire [7:0] pointer_after = record_pointer + 8'd1;

            always @(posedge clk) begin
                if (record_valid) begin
                    record_pointer <= msg_in_first[c] ? head_after : pointer_after;
                end
            end

            // turbo results
            wire         result_arrive = port_turbo & msg_in_valid[c];
            reg          result_held;
            reg          result_push;
            wire [135:0] result_head;
            wire         result_empty;
            wire         result_overflow;
            wire         result_write = ~port_read & ~record_valid & ~result_empty;

            always @(posedge clk) begin
                if (!reset_check_n[c]) begin
                    result_held <= 1'b0;
                    result_push <= 1'b0;
                end else begin
                    result_held <= result_arrive;
                    result_push <= result_held;
                end
            end

            wire result_row_clk;
            reg  [7:0] result_row;

            clock_gate u_result_row_gate (
                .clk       (clk),
                .rst_n     (reset_check_n[c]),
                .enable    (result_arrive),
                .scan_en   (scan_en),
                .test_mode (test_mode),
                .gated_clk (result_row_clk)
            );

            always @(posedge result_row_clk) begin
                result_row <= msg_in_row[8*c +: 8];
            end

            wire result_late_clk;
            reg  [7:0] result_row_late;

            clock_gate u_result_late_gate (
                .clk       (clk),
                .rst_n     (reset_check_n[c]),
                .enable    (result_held),
                .scan_en   (scan_en),
                .test_mode (test_mode),
                .gated_clk (result_late_clk)
            );

            always @(posedge result_late_clk) begin
                result_row_late <= result_row;
            end

            wire [127:0] result_slice;

            for (h = 0; h < 8; h = h + 1) begin : g_result_slice
                localparam BIT = 128 * c + 16 * h;
                assign result_slice[16*h +: 16] = port_interleaved[h] ? scattered[BIT +: 16] : return_source[BIT +: 16];
            end

            register_fifo #(
                .WIDTH      (136),
                .DEPTH_BITS (2),
                .HEAD_COPIES (8)
            ) u_results (
                .clk       (clk),
                .rst_n     (reset_check_n[c]),
                .scan_en   (scan_en),
                .test_mode (test_mode),
                .push      (result_push),
                .push_data ({result_row_late, result_slice}),
                .pop       (result_write),
                .head      (result_head),
                .head_next (),
                .empty     (result_empty),
                .overflow  (result_overflow)
            );

            // macro access
            assign check_write[c] = record_valid | result_write;
            assign check_enable[c] = port_read | check_write[c];
            assign check_row[8*c +: 8] = record_valid ? record_address : (port_read ? port_address : result_head[135:128]);

            for (h = 0; h < 8; h = h + 1) begin : g_write_data
                localparam BIT = 128 * c + 16 * h;
                assign check_write_data[BIT +: 16] = (data_mode[2*h +: 2] == MODE_LDPC) ? msg_in_data[BIT +: 16] : result_head[16*h +: 16];
            end

            assign check_idle[c] = result_empty & ~result_arrive & ~result_held & ~result_push;
            assign check_fault[c] = (port_read & record_valid) | record_overflow | (record_first & record_empty) |
                                    result_overflow;
        end
    endgenerate

    // A record write that meets a read keeps the write, and the read returns the written row's old value.
    check_store u_check (
        .clk        (clk),
        .enable     (check_enable),
        .write      (check_write),
        .address    (check_row),
        .write_data (check_write_data),
        .read_data  (check_read_data)
    );

    wire         check_read_clk;
    reg  [511:0] check_word;

    clock_gate u_check_read_gate (
        .clk       (clk),
        .rst_n     (reset_check_n[0]),
        .enable    (check_read_stage_2),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (check_read_clk)
    );

    always @(posedge check_read_clk) begin
        check_word <= check_read_data;
    end

    // GATHER NETWORK
    // Block constants and the linear part of the step map load with every turbo step, and the map is
    // settled one cycle before the check word arrives.
    wire [511:0] gathered;

    wire [39:0]  gather_linear;
    wire [39:0]  gather_offset;
    wire [39:0]  scatter_linear;
    wire [39:0]  scatter_offset;

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_map_copy
            assign gather_linear[5*n +: 5] = turbo_map[10*n +: 5];
            assign gather_offset[5*n +: 5] = turbo_map[10*n + 5 +: 5];
            assign scatter_linear[5*n +: 5] = msg_in_map[10*n +: 5];
            assign scatter_offset[5*n +: 5] = msg_in_map[10*n + 5 +: 5];
        end
    endgenerate

    permutation_network #(
        .SPLIT        (1)
    ) u_gather (
        .clk          (clk),
        .rst_n        (reset_turbo_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .block_load   (turbo_step),
        .window_log2  (perm_windows),
        .square       (perm_square),
        .step_load    (turbo_step),
        .map_load     (turbo_stage_2),
        .scatter      (1'b0),
        .linear       (gather_linear),
        .offset       (gather_offset),
        .data_in      (forward_source),
        .data_out     (gathered)
    );

    // TURBO ITEMS
    // Natural half: systematic LLR from the posterior, a priori value from the check row. Interleaved half:
    // both from the gathered check row.
    wire [511:0] items_next;

    genvar k;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_item_slice
            for (k = 0; k < 8; k = k + 1) begin : g_item
                localparam ITEM = 128 * c + 16 * k;
                localparam COPY = 8 * c + k;
                wire [7:0] systematic = step_interleaved[COPY] ? gathered[ITEM +: 8] : step_systematic[64*c + 8*k +: 8];
                wire [7:0] a_priori = step_interleaved[COPY] ? gathered[ITEM + 8 +: 8] : check_word[ITEM + 8 +: 8];
                assign items_next[ITEM +: 16] = {step_zero[COPY] ? 8'd0 : a_priori, systematic};
            end
        end
    endgenerate

    wire         items_clk;
    reg  [511:0] items;

    clock_gate u_items_gate (
        .clk       (clk),
        .rst_n     (reset_turbo_n),
        .enable    (turbo_stage_3),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (items_clk)
    );

    always @(posedge items_clk) begin
        items <= items_next;
    end

    // CHECK PORT REGISTERS
    wire         msg_out_record = record_stage_3;
    wire         msg_out_turbo = turbo_stage_4;
    wire         msg_out_load = msg_out_record | msg_out_turbo;
    wire [511:0] record_bytes = zero_record_stage_3 ? 512'd0 : check_word;
    wire [511:0] msg_out_data_next = msg_out_turbo ? items : record_bytes;
    wire         msg_out_first_next = msg_out_record & check_side_stage_3[0];
    wire         msg_out_last_next = msg_out_record & check_side_stage_3[1];
    wire         msg_out_clk;
    reg  [511:0] msg_out_data;

    clock_gate u_msg_out_gate (
        .clk       (clk),
        .rst_n     (reset_output_n),
        .enable    (msg_out_load),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (msg_out_clk)
    );

    always @(posedge msg_out_clk) begin
        msg_out_data <= msg_out_data_next;
    end

    wire [3:0] msg_out_valid_port;
    wire [3:0] msg_out_first_port;
    wire [3:0] msg_out_last_port;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_msg_out_side
            reg valid;
            reg first;
            reg last;

            always @(posedge clk) begin
                if (!reset_side_n[c]) begin
                    valid <= 1'b0;
                    first <= 1'b0;
                    last <= 1'b0;
                end else begin
                    valid <= msg_out_load;
                    first <= msg_out_first_next;
                    last <= msg_out_last_next;
                end
            end

            assign msg_out_valid_port[c] = valid;
            assign msg_out_first_port[c] = first;
            assign msg_out_last_port[c] = last;
        end
    endgenerate

    assign c0_msg_out = msg_out_data[127:0];
    assign c1_msg_out = msg_out_data[255:128];
    assign c2_msg_out = msg_out_data[383:256];
    assign c3_msg_out = msg_out_data[511:384];
    assign {c3_msg_out_valid, c2_msg_out_valid, c1_msg_out_valid, c0_msg_out_valid} = msg_out_valid_port;
    assign {c3_msg_out_first, c2_msg_out_first, c1_msg_out_first, c0_msg_out_first} = msg_out_first_port;
    assign {c3_msg_out_last, c2_msg_out_last, c1_msg_out_last, c0_msg_out_last} = msg_out_last_port;

    // TURBO RESULTS
    // Results wait two cycles, in the result register and then on the return bus, while the step's map is
    // settled in the network.
    wire         result_arrive = is_turbo & msg_in_valid[0];
    reg          result_stage;
    reg  [511:0] result_items;
    wire         result_clk;

    always @(posedge clk) begin
        if (!reset_turbo_n) begin
            result_stage <= 1'b0;
        end else begin
            result_stage <= result_arrive;
        end
    end

    clock_gate u_result_gate (
        .clk       (clk),
        .rst_n     (reset_turbo_n),
        .enable    (result_arrive),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        result_items <= msg_in_data;
    end

    // RETURN BUS
    // Likewise the reverse rotator takes LDPC words and the scatter network turbo results over one bus,
    // driven by registers of its own. These are also the post_in port registers, which take each cluster's
    // slice at every edge but those that load the results, in the cycle after result_stage. Returned words
    // and results never meet, as the modes differ. A port register ahead of the bus register would add a
    // cycle to the LDPC loop, which has none to spare at D = d + 3, so the pins pass this one choice, whose
    // select comes from a register.
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_return
            reg  [127:0] slice;

            always @(posedge clk) begin
                slice <= result_stage ? result_items[128*c +: 128] : post_in_pins[128*c +: 128];
            end

            assign return_source[128*c +: 128] = slice;
        end
    endgenerate

    permutation_network #(
        .SPLIT        (1),
        .BINARY_MAP   (1)
    ) u_scatter (
        .clk          (clk),
        .rst_n        (reset_turbo_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .block_load   (turbo_step),
        .window_log2  (perm_windows),
        .square       (perm_square),
        .step_load    (result_arrive),
        .map_load     (result_stage),
        .scatter      (1'b1),
        .linear       (scatter_linear),
        .offset       (scatter_offset),
        .data_in      (return_source),
        .data_out     (scattered)
    );

    // OUTPUT PACKER
    wire         unload_beat_valid;
    wire [63:0]  unload_beat;
    wire         turbo_reserve;
    wire         turbo_beat_valid;
    wire [63:0]  turbo_beat;
    wire [31:0]  row_signs;
    wire [63:0]  signs_0;
    wire [63:0]  signs_1;
    wire [255:0] decision_data;
    wire         decision_unclaimed;
    wire [1:0]   ldpc_reserve = (is_ldpc & (target == TARGET_UNLOAD)) ? {post_read[0] & post_read[1], post_read[0] ^ post_read[1]} : 2'd0;

    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : g_sign
            assign signs_0[i] = read_word_0[8*i + 7];
            assign signs_1[i] = read_word_1[8*i + 7];
        end
        for (i = 0; i < 32; i = i + 1) begin : g_decision
            assign row_signs[i] = check_word[16*i + 15];
        end
        for (c = 0; c < 4; c = c + 1) begin : g_decision_slice
            assign decision_data[64*c +: 64] = return_source[128*c +: 64];
        end
    endgenerate

    // The group-0 word leaves first, so a read of both groups sends group 1 in stage 4.
    assign unload_beat_valid = unload_stage_3 | unload_stage_4 | turbo_beat_valid;
    assign unload_beat = turbo_beat_valid ? turbo_beat : ((unload_stage_4 | ~read_stage_3[0]) ? signs_1 : signs_0);

    turbo_unload_packer u_turbo_unload (
        .clk          (clk),
        .rst_n        (reset_unload_n),
        .row_command  (unload_op),
        .row_last     (check_side[1]),
        .window_log2  (perm_windows),
        .beat_reserve (turbo_reserve),
        .row_signs    (row_signs),
        .beat_valid   (turbo_beat_valid),
        .beat_data    (turbo_beat)
    );

    output_packer u_packer (
        .clk                (clk),
        .rst_n              (reset_packer_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .unload_reserve     (ldpc_reserve | {1'b0, turbo_reserve}),
        .command_valid      (out_valid),
        .command_op         (out_op),
        .command_status     (out_status),
        .command_cluster    (out_cluster),
        .command_beats      (out_beats),
        .decision_unclaimed (decision_unclaimed),
        .unload_valid       (unload_beat_valid),
        .unload_data        (unload_beat),
        .decision_valid     (post_in_valid & {4{is_viterbi}}),
        .decision_data      (decision_data),
        .m_bits_tdata       (m_bits_tdata),
        .m_bits_tvalid      (m_bits_tvalid),
        .m_bits_tlast       (m_bits_tlast),
        .m_bits_tready      (m_bits_tready)
    );

    // STATUS
    // The faults come from every corner of the bank, so they are registered before they are joined, and a
    // fault shows one cycle later.
    reg  [9:0] faults;

    always @(posedge clk) begin
        if (!reset_output_n) begin
            faults <= 10'd0;
        end else begin
            faults <= {write_collision, read_misphased, descriptor_overflow, return_orphan, check_fault,
                       decision_unclaimed, load_overflow};
        end
    end

    always @(posedge clk) begin
        if (!reset_output_n) begin
            stat_out_taken <= 1'b0;
            stat_check_idle <= 1'b1;
            stat_collision <= 1'b0;
        end else begin
            stat_out_taken <= m_bits_tvalid & m_bits_tready;
            stat_check_idle <= &check_idle;
            stat_collision <= |faults;
        end
    end

endmodule
