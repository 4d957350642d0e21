// Cyclic rotation of a word of items, as a choice of two slices and a window shift inside each output slice.
module barrel_rotator #(
    parameter ITEMS = 64,
    parameter ITEM_BITS = 8,
    parameter SHIFT_BITS = 6,  // ITEMS = 2^SHIFT_BITS
    parameter SLICE_BITS = 4,  // log2 of the items of one slice
    parameter REVERSE = 0,     // 0: item i of the result is item (i + shift) mod ITEMS, 1: item (i - shift) mod ITEMS
    parameter COPIES = 1       // copies of the shift, copy c steering the items i with i COPIES / ITEMS = c
) (
    input  wire [COPIES*SHIFT_BITS-1:0] shift,          // equal copies
    input  wire [ITEMS*ITEM_BITS-1:0]   data_in,
    output wire [ITEMS*ITEM_BITS-1:0]   data_out
);

    localparam SLICE = 1 << SLICE_BITS;
    localparam SLICES = ITEMS / SLICE;
    localparam COARSE_BITS = SHIFT_BITS - SLICE_BITS;
    localparam WINDOW = 2 * SLICE - 1;
    localparam WIDTH = WINDOW * ITEM_BITS;

    // A rotation by r = SLICE q + s fills output slice c from the two input slices c + q and c + q + 1, at
    // window items s to s + SLICE - 1. A reverse rotation reads item i - r, which is window item k + 1 + ~s
    // of the slices c + ~q and c + ~q + 1, so it differs only in inverted shift bits and a window one item
    // further on. Every input slice is then wired to every output slice once, which halves the wires that
    // cross the word against a log shifter whose levels each span it.
    localparam BASE = REVERSE ? 1 : 0;
    localparam [SHIFT_BITS-1:0] FLIP = REVERSE ? {SHIFT_BITS{1'b1}} : {SHIFT_BITS{1'b0}};

    genvar c;
    genvar j;
    genvar b;
    generate
        for (c = 0; c < SLICES; c = c + 1) begin : g_slice
            wire [WIDTH-1:0] level [0:SLICE_BITS];

            // SLICE CHOICE
            for (j = 0; j < WINDOW; j = j + 1) begin : g_window
                localparam POSITION = BASE + j;
                localparam OUTPUT = c * SLICE + ((j < SLICE) ? j : SLICE - 1);
                localparam COPY = OUTPUT * COPIES / ITEMS;
                wire [SHIFT_BITS-1:0]  steer = shift[COPY*SHIFT_BITS +: SHIFT_BITS] ^ FLIP;
                wire [COARSE_BITS-1:0] source = c + POSITION / SLICE + steer[SHIFT_BITS-1:SLICE_BITS];
                assign level[SLICE_BITS][j*ITEM_BITS +: ITEM_BITS] = data_in[(source*SLICE + POSITION%SLICE)*ITEM_BITS +: ITEM_BITS];
            end

            // WINDOW SHIFT
            // Level b moves the window by 2^b items or leaves it. The widest level takes the chosen slices,
            // so each level after it is narrower.
            for (b = 0; b < SLICE_BITS; b = b + 1) begin : g_level
                for (j = 0; j < WINDOW; j = j + 1) begin : g_item
                    localparam OUTPUT = c * SLICE + ((j < SLICE) ? j : SLICE - 1);
                    localparam COPY = OUTPUT * COPIES / ITEMS;
                    if (j < SLICE + (1 << b) - 1) begin : g_used
                        wire step = shift[COPY*SHIFT_BITS + b] ^ FLIP[b];
                        assign level[b][j*ITEM_BITS +: ITEM_BITS] = step ? level[b+1][(j + (1 << b))*ITEM_BITS +: ITEM_BITS] : level[b+1][j*ITEM_BITS +: ITEM_BITS];
                    end else begin : g_unused
                        assign level[b][j*ITEM_BITS +: ITEM_BITS] = {ITEM_BITS{1'b0}};
                    end
                end
            end

            assign data_out[c*SLICE*ITEM_BITS +: SLICE*ITEM_BITS] = level[0][0 +: SLICE*ITEM_BITS];
        end
    endgenerate

endmodule
