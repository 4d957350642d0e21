// Cyclic rotation of a word of items, one mux level per bit of the rotation.
module barrel_rotator #(
    parameter ITEMS = 64,
    parameter ITEM_BITS = 8,
    parameter SHIFT_BITS = 6,
    parameter REVERSE = 0, // 0: item i of the result is item (i + shift) mod ITEMS, 1: item (i - shift) mod ITEMS
    parameter COPIES = 1   // copies of the shift, copy c steering the items i with i mod COPIES = c
) (
    input  wire [COPIES*SHIFT_BITS-1:0] shift,          // equal copies
    input  wire [ITEMS*ITEM_BITS-1:0]   data_in,
    output wire [ITEMS*ITEM_BITS-1:0]   data_out
);

    localparam WIDTH = ITEMS * ITEM_BITS;

    wire [WIDTH-1:0] level [0:SHIFT_BITS];

    assign level[0] = data_in;

    // LEVELS
    // Level j moves every item by 2^j places or leaves it, so all levels have the same shape. Items are placed
    // in bit-reversed order, so the items of one shift copy lie together.
    genvar j;
    genvar i;
    generate
        for (j = 0; j < SHIFT_BITS; j = j + 1) begin : g_level
            for (i = 0; i < ITEMS; i = i + 1) begin : g_item
                localparam FROM = REVERSE ? (i + ITEMS - ((1 << j) % ITEMS)) % ITEMS : (i + (1 << j)) % ITEMS;
                localparam COPY = i % COPIES;
                assign level[j+1][i*ITEM_BITS +: ITEM_BITS] = shift[COPY*SHIFT_BITS + j] ? level[j][FROM*ITEM_BITS +: ITEM_BITS] : level[j][i*ITEM_BITS +: ITEM_BITS];
            end
        end
    endgenerate

    assign data_out = level[SHIFT_BITS];

endmodule
