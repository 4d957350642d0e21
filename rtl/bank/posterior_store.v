// Posterior word store on eight 256x128 macros in two groups, read and written in alternate cycles.
module posterior_store (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          phase_rst_n,      // reset of the phase registers alone, in step with the sequencer's
    input  wire          scan_en,
    input  wire          test_mode,

    output reg           write_phase,      // the macros write in this cycle and read in the next

    // READ PORT
    input  wire [1:0]    read_enable,      // one bit per group, taken in read phases only
    input  wire [7:0]    read_row_0,
    input  wire [7:0]    read_row_1,
    output reg  [1:0]    read_valid,       // read words loaded at the last edge
    output reg  [511:0]  read_word_0,
    output reg  [511:0]  read_word_1,
    output wire [511:0]  read_data_0,      // the macros' outputs, which the read registers take
    output wire [511:0]  read_data_1,

    // WORD WRITES
    input  wire          word_valid,
    input  wire [8:0]    word_address,
    input  wire [511:0]  word_data,        // as returned, before the reverse rotation
    input  wire [11:0]   word_shift,       // the rotation to undo for each group (item i takes item i - shift)
    output wire          write_collision,  // a word overwrote one of its group that was still waiting
    output wire [1:0]    word_written,     // the waiting word of each group is written at this edge

    // LOAD BEATS
    input  wire          load_valid,
    input  wire [10:0]   load_address,     // word address, then the beat (macro) within the word
    input  wire [127:0]  load_data,
    output wire          load_ready,
    output wire [3:0]    load_written      // beats written into their macros at this edge (0 to 8)
);

    // PHASE
    // Each macro has its own copy of the phase, because it steers every address and data pin. The copies
    // follow write_phase from the first reset edge on, so the reset pin reaches one register alone.
    reg [7:0] macro_phase;

    always @(posedge clk) begin
        if (!phase_rst_n) begin
            write_phase <= 1'b0;
        end else begin
            write_phase <= ~write_phase;
        end
    end

    always @(posedge clk) begin
        macro_phase <= {8{~write_phase}};
    end

    // WRITE REGISTERS
    // Each group holds one word until the next write phase, which is the pairing wait of 0 or 1 cycle.
    // A word of the same group may follow only after a write phase, else the first is lost. Words arrive
    // one at a time, so one reverse rotator serves both groups on the way into their write registers.
    wire [511:0] word_restored;

    barrel_rotator #(
        .ITEMS      (64),
        .ITEM_BITS  (8),
        .SHIFT_BITS (6),
        .REVERSE    (1)
    ) u_reverse (
        .shift    (word_address[0] ? word_shift[11:6] : word_shift[5:0]),
        .data_in  (word_data),
        .data_out (word_restored)
    );

    reg  [1:0]   pending;
    reg  [31:0]  macro_pending;         // four copies of pending for each macro, 4g + k, one for each 32 data bits
    wire [7:0]   pending_row [0:1];
    wire [511:0] pending_data [0:1];
    wire [1:0]   word_take;
    wire [1:0]   word_lost;

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_group
            wire         data_clk;
            reg  [7:0]   row_q;
            reg  [511:0] data_q;
            assign word_take[g] = word_valid & (word_address[0] == g);
            assign word_lost[g] = word_take[g] & pending[g] & ~write_phase;

            always @(posedge clk) begin
                if (!rst_n) begin
                    pending[g] <= 1'b0;
                    macro_pending[16*g +: 16] <= 16'h0000;
                end else if (word_take[g]) begin
                    pending[g] <= 1'b1;
                    macro_pending[16*g +: 16] <= 16'hffff;
                end else if (write_phase) begin
                    pending[g] <= 1'b0;
                    macro_pending[16*g +: 16] <= 16'h0000;
                end
            end

            clock_gate u_data_gate (
                .clk       (clk),
                .rst_n     (rst_n),
                .enable    (word_take[g]),
                .scan_en   (scan_en),
                .test_mode (test_mode),
                .gated_clk (data_clk)
            );

            always @(posedge data_clk) begin
                row_q <= word_address[8:1];
                data_q <= word_restored;
            end

            assign pending_row[g] = row_q;
            assign pending_data[g] = data_q;
        end
    endgenerate

    assign write_collision = |word_lost;
    assign word_written = pending & {2{write_phase}};

    // LOAD SLOTS
    // Each macro has a slot for one load beat. Every write edge writes the beats of all slots whose group has
    // no write-back, so a free edge in both groups takes two whole words. A beat waits at the queue head
    // while the slot of its macro is still full.
    wire [7:0]   load_full;
    wire [63:0]  load_row;               // 8 bits a slot
    wire [1023:0] load_beat;             // 128 bits a slot
    wire [2:0]   load_slot = {load_address[2], load_address[1:0]};
    wire [7:0]   load_write = load_full & {{4{~pending[1]}}, {4{~pending[0]}}} & {8{write_phase}};
    wire         load_take = load_valid & load_ready;

    assign load_ready = ~load_full[load_slot] | load_write[load_slot];
    assign load_written = {3'd0, load_write[0]} + {3'd0, load_write[1]} + {3'd0, load_write[2]} +
                          {3'd0, load_write[3]} + {3'd0, load_write[4]} + {3'd0, load_write[5]} +
                          {3'd0, load_write[6]} + {3'd0, load_write[7]};

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_load
            wire         slot_take = load_take & (load_slot == m);
            wire         slot_clk;
            reg          full;
            reg  [7:0]   row;
            reg  [127:0] beat;

            always @(posedge clk) begin
                if (!rst_n) begin
                    full <= 1'b0;
                end else if (slot_take) begin
                    full <= 1'b1;
                end else if (load_write[m]) begin
                    full <= 1'b0;
                end
            end

            clock_gate u_slot_gate (
                .clk       (clk),
                .rst_n     (rst_n),
                .enable    (slot_take),
                .scan_en   (scan_en),
                .test_mode (test_mode),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                row <= load_address[10:3];
                beat <= load_data;
            end

            assign load_full[m] = full;
            assign load_row[8*m +: 8] = row;
            assign load_beat[128*m +: 128] = beat;
        end
    endgenerate

    // MACROS
    // Macro 4g + k holds bits [128k + 127:128k] of the words of group g.
    wire [511:0] macro_read [0:1];

    genvar k;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_bank
            wire [7:0] read_row = (g == 0) ? read_row_0 : read_row_1;

            for (k = 0; k < 4; k = k + 1) begin : g_macro
                wire       phase = macro_phase[4*g + k];
                wire [3:0] word_here = macro_pending[16*g + 4*k +: 4];
                wire       load_hit = load_full[4*g + k];
                wire       macro_write = word_here[0] | load_hit;
                wire       macro_enable = phase ? macro_write : read_enable[g];
                wire [7:0] write_row = word_here[0] ? pending_row[g] : load_row[8*(4*g + k) +: 8];
                wire [7:0] macro_address = phase ? write_row : read_row;
                wire [127:0] macro_data;

                genvar q;
                for (q = 0; q < 4; q = q + 1) begin : g_quarter
                    assign macro_data[32*q +: 32] = word_here[q] ? pending_data[g][128*k + 32*q +: 32] : load_beat[128*(4*g + k) + 32*q +: 32];
                end

                sram_256x128 u_sram (
                    .clk        (clk),
                    .enable     (macro_enable),
                    .write      (phase),
                    .address    (macro_address),
                    .write_data (macro_data),
                    .read_data  (macro_read[g][128*k +: 128])
                );
            end
        end
    endgenerate

    // READ REGISTERS
    reg  [1:0] read_issued;
    wire       read_clk_0;
    wire       read_clk_1;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_issued <= 2'b00;
            read_valid <= 2'b00;
        end else begin
            read_issued <= read_enable & {2{~write_phase}};
            read_valid <= read_issued;
        end
    end

    clock_gate u_read_gate_0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (read_issued[0]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (read_clk_0)
    );

    clock_gate u_read_gate_1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (read_issued[1]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (read_clk_1)
    );

    always @(posedge read_clk_0) begin
        read_word_0 <= macro_read[0];
    end

    assign read_data_0 = macro_read[0];
    assign read_data_1 = macro_read[1];

    always @(posedge read_clk_1) begin
        read_word_1 <= macro_read[1];
    end

endmodule
