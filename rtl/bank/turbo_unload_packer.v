// Packs the decision bits of turbo check rows, W bits a step, into 64-bit output beats.
module turbo_unload_packer (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          row_command,     // an unload read of the next row, in the bank's command register
    input  wire          row_last,        // the last row of the block
    input  wire [23:0]   window_log2,     // eight equal copies, held for the block
    output wire          beat_reserve,    // this row completes a beat

    input  wire [31:0]   row_signs,       // bit 15 of each window's item, two cycles after the command
    output wire          beat_valid,      // three cycles after the command that completed the beat
    output wire [63:0]   beat_data
);

    // ROW POSITION
    // Position of the row within its beat, counted when the command arrives. The window count is held for
    // the whole block, so the last position is taken from it a cycle early, and whether the next row ends
    // its beat is settled as the count moves. The row's first bit in the beat (position times W) is kept
    // beside the count.
    reg  [5:0]  row_count;
    reg  [5:0]  last_position;
    reg         at_last;
    reg  [5:0]  window_size;
    reg  [5:0]  row_start;

    wire [5:0]  count_next = beat_reserve ? 6'd0 : (row_command ? row_count + 6'd1 : row_count);
    wire [5:0]  start_next = beat_reserve ? 6'd0 : (row_command ? row_start + window_size : row_start);

    assign beat_reserve = row_command & (row_last | at_last);

    always @(posedge clk) begin
        last_position <= 6'd63 >> window_log2[2:0];
        window_size <= 6'd1 << window_log2[2:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            row_count <= 6'd0;
            at_last <= 1'b0;
            row_start <= 6'd0;
        end else begin
            row_count <= count_next;
            at_last <= count_next == last_position;
            row_start <= start_next;
        end
    end

    // READ LATENCY
    reg [1:0]  valid_delay;
    reg [1:0]  complete_delay;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_delay <= 2'b00;
            complete_delay <= 2'b00;
        end else begin
            valid_delay <= {valid_delay[0], row_command};
            complete_delay <= {complete_delay[0], beat_reserve};
        end
    end

    // PLACEMENT
    // Bit p of the beat is window p mod W of the row at position p div W. Which bits the row fills is
    // registered a cycle ahead of its signs, so that only the choice of a sign remains when they arrive.
    reg  [47:0] start_delay;     // one copy for each byte
    reg  [39:0] window_mask;     // W - 1, one copy for each byte
    reg  [7:0]  first_row;       // the row is the first of its beat
    reg  [7:0]  beat_start;
    reg  [63:0] row_here;
    wire [63:0] row_bits;

    always @(posedge clk) begin
        start_delay <= {8{row_start}};
        first_row <= {8{row_count == 6'd0}};
        beat_start <= first_row;
    end

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_mask
            always @(posedge clk) begin
                window_mask[5*p +: 5] <= ~(5'h1f << window_log2[3*p +: 3]);
            end
        end

        for (p = 0; p < 64; p = p + 1) begin : g_bit
            localparam [5:0] PLACE = p;
            wire [4:0] mask = window_mask[5*(p/8) +: 5];
            wire [4:0] window = PLACE[4:0] & mask;

            always @(posedge clk) begin
                row_here[p] <= (PLACE & ~{1'b0, mask}) == start_delay[6*(p/8) +: 6];
            end

            assign row_bits[p] = row_signs[window];
        end
    endgenerate

    wire [63:0] beat_start_bits;

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_byte
            assign beat_start_bits[8*p +: 8] = {8{beat_start[p]}};
        end
    endgenerate

    // ACCUMULATOR
    // The first row of a beat starts it afresh, so the accumulator needs no reset or clear.
    // The load enables of both registers come in one copy for each byte, registered with the delay line.
    reg  [63:0] gathered;
    reg  [7:0]  gather_load;
    reg  [7:0]  beat_load;
    wire [63:0] merged = (gathered & ~beat_start_bits) | (row_bits & row_here);

    always @(posedge clk) begin
        if (!rst_n) begin
            gather_load <= 8'h00;
            beat_load <= 8'h00;
        end else begin
            gather_load <= {8{valid_delay[0]}};
            beat_load <= {8{valid_delay[0] & complete_delay[0]}};
        end
    end

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_gather_byte
            always @(posedge clk) begin
                if (gather_load[p]) begin
                    gathered[8*p +: 8] <= merged[8*p +: 8];
                end
            end
        end
    endgenerate

    // OUTPUT REGISTER
    // A full beat leaves from a register of its own, a cycle after its last row, so that the placement
    // logic stays out of the packer's entry path.
    reg         beat_valid_q;
    reg  [63:0] beat_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid_q <= 1'b0;
        end else begin
            beat_valid_q <= valid_delay[1] & complete_delay[1];
        end
    end

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_beat_byte
            always @(posedge clk) begin
                if (beat_load[p]) begin
                    beat_q[8*p +: 8] <= merged[8*p +: 8];
                end
            end
        end
    endgenerate

    assign beat_valid = beat_valid_q;
    assign beat_data = beat_q;

endmodule
