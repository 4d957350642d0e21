// Packs the decision bits of turbo check rows, W bits a step, into 64-bit output beats.
module turbo_unload_packer (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          row_command,     // an unload read of the next row, in the bank's command register
    input  wire          row_last,        // the last row of the block
    input  wire [2:0]    window_log2,
    output wire          beat_reserve,    // this row completes a beat

    input  wire [31:0]   row_signs,       // bit 15 of each window's item, two cycles after the command
    output wire          beat_valid,      // three cycles after the command that completed the beat
    output wire [63:0]   beat_data
);

    // ROW POSITION
    // Position of the row within its beat, counted when the command arrives. The window count is held for
    // the whole block, so the last position is taken from it a cycle early.
    reg  [5:0] row_count;
    reg  [5:0] last_position;

    always @(posedge clk) begin
        last_position <= 6'd63 >> window_log2;
    end

    assign beat_reserve = row_command & (row_last | (row_count == last_position));

    always @(posedge clk) begin
        if (!rst_n) begin
            row_count <= 6'd0;
        end else if (beat_reserve) begin
            row_count <= 6'd0;
        end else if (row_command) begin
            row_count <= row_count + 6'd1;
        end
    end

    // READ LATENCY
    reg [1:0]  valid_delay;
    reg [1:0]  complete_delay;
    reg [47:0] position_delay;    // eight copies, one for each byte of the beat
    reg [23:0] log2_delay;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_delay <= 2'b00;
            complete_delay <= 2'b00;
        end else begin
            valid_delay <= {valid_delay[0], row_command};
            complete_delay <= {complete_delay[0], beat_reserve};
        end
    end

    always @(posedge clk) begin
        position_delay <= {8{row_count}};
        log2_delay <= {8{window_log2}};
    end

    // PLACEMENT
    // Bit p of the beat is window p mod W of the row at position p div W. Which bits a row fills, and the
    // window mask, are registered a cycle ahead of the row's signs, the mask in one copy for each byte.
    wire [4:0]  window_mask_next = ~(5'h1f << log2_delay[2:0]);
    reg  [39:0] window_mask;
    reg  [63:0] row_here;
    reg  [7:0]  beat_start;      // the row is the first of its beat, one copy for each byte
    wire [63:0] row_bits;

    always @(posedge clk) begin
        window_mask <= {8{window_mask_next}};
        beat_start <= {8{position_delay[5:0] == 6'd0}};
    end

    genvar p;
    generate
        for (p = 0; p < 64; p = p + 1) begin : g_bit
            localparam [5:0] PLACE = p;
            wire [4:0] window = PLACE[4:0] & window_mask[5*(p/8) +: 5];

            always @(posedge clk) begin
                row_here[p] <= (PLACE >> log2_delay[3*(p/8) +: 3]) == position_delay[6*(p/8) +: 6];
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
    reg  [63:0] gathered;
    wire [63:0] merged = (gathered & ~beat_start_bits) | (row_bits & row_here);

    always @(posedge clk) begin
        if (valid_delay[1]) begin
            gathered <= merged;
        end
    end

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

    always @(posedge clk) begin
        if (valid_delay[1] & complete_delay[1]) begin
            beat_q <= merged;
        end
    end

    assign beat_valid = beat_valid_q;
    assign beat_data = beat_q;

endmodule
