// Packs the decision bits of turbo check rows, W bits a step, into 64-bit output beats.
module turbo_unload_packer (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          row_command,     // an unload read of the next row, in the bank's command register
    input  wire          row_last,        // the last row of the block
    input  wire [2:0]    window_log2,
    output wire          beat_reserve,    // this row completes a beat

    input  wire [31:0]   row_signs,       // bit 15 of each window's item, two cycles after the command
    output wire          beat_valid,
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
    reg [1:0] valid_delay;
    reg [1:0] complete_delay;
    reg [5:0] position_delay [0:1];
    reg [2:0] log2_delay [0:1];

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
        position_delay[0] <= row_count;
        position_delay[1] <= position_delay[0];
        log2_delay[0] <= window_log2;
        log2_delay[1] <= log2_delay[0];
    end

    // PLACEMENT
    // Bit p of the beat is window p mod W of the row at position p div W.
    wire [5:0]  position = position_delay[1];
    wire [2:0]  log2 = log2_delay[1];
    wire [4:0]  window_mask = ~(5'h1f << log2);
    wire [63:0] row_bits;
    wire [63:0] row_here;

    genvar p;
    generate
        for (p = 0; p < 64; p = p + 1) begin : g_bit
            localparam [5:0] PLACE = p;
            wire [4:0] window = PLACE[4:0] & window_mask;
            assign row_bits[p] = row_signs[window];
            assign row_here[p] = (PLACE >> log2) == position;
        end
    endgenerate

    // ACCUMULATOR
    reg  [63:0] gathered;
    wire [63:0] merged = gathered | (row_bits & row_here);

    always @(posedge clk) begin
        if (!rst_n) begin
            gathered <= 64'd0;
        end else if (valid_delay[1]) begin
            gathered <= complete_delay[1] ? 64'd0 : merged;
        end
    end

    assign beat_valid = valid_delay[1] & complete_delay[1];
    assign beat_data = merged;

endmodule
