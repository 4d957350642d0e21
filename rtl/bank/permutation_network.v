// Any-to-any exchange of window items, steered by the QPP window permutation of one step.
module permutation_network #(
    parameter PORTS = 32,
    parameter PORT_BITS = 5,
    parameter ITEM_BITS = 16,
    parameter BLOCK_COPIES = 8     // copies of the block inputs, copy k serving ports k PORTS/BLOCK_COPIES and on
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,
    input  wire                         test_mode,

    input  wire                         block_load,
    input  wire [BLOCK_COPIES*3-1:0]    window_log2,   // log2 of the window count, 0 to PORT_BITS, equal copies
    input  wire [BLOCK_COPIES*PORT_BITS-1:0] square,   // e of sigma(w) = b + a w + e w^2, equal copies

    input  wire                         step_load,
    input  wire                         scatter,       // 0: port v takes item sigma(v), 1: item w goes to port sigma(w); held
    input  wire [PORT_BITS-1:0]         linear,        // a
    input  wire [PORT_BITS-1:0]         offset,        // b

    input  wire [PORTS*ITEM_BITS-1:0]   data_in,
    output reg  [PORTS*ITEM_BITS-1:0]   data_out
);

    // BLOCK CONSTANTS
    // The square term of each port is fixed for a block and registered apart, because the whole sum
    // of eleven constant-weighted operands does not fit one cycle.
    wire block_clk;

    clock_gate u_block_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (block_load),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (block_clk)
    );

    // The map registers steer data only and are written before every step that uses them, so they have
    // no reset.
    reg [PORT_BITS-1:0] window_mask [0:BLOCK_COPIES-1];
    reg [PORT_BITS-1:0] square_term [0:PORTS-1];
    reg [PORTS-1:0]     active;

    genvar k;
    generate
        for (k = 0; k < BLOCK_COPIES; k = k + 1) begin : g_mask
            always @(posedge block_clk) begin
                window_mask[k] <= ~({PORT_BITS{1'b1}} << window_log2[3*k +: 3]);
            end
        end
    endgenerate

    // STEP STAGE
    // The window map of a step is registered here, so its control must come one cycle ahead of its items.
    wire step_clk;

    clock_gate u_step_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (step_load),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (step_clk)
    );

    reg [PORT_BITS-1:0] sigma [0:PORTS-1];

    genvar w;
    generate
        for (w = 0; w < PORTS; w = w + 1) begin : g_map
            localparam [PORT_BITS-1:0] INDEX = w;
            localparam integer SQUARED = (w * w) % PORTS;
            localparam [PORT_BITS-1:0] INDEX_SQUARED = SQUARED[PORT_BITS-1:0];
            localparam COPY = w * BLOCK_COPIES / PORTS;
            wire [2:0]           port_log2 = window_log2[3*COPY +: 3];
            wire [PORT_BITS-1:0] port_mask = ~({PORT_BITS{1'b1}} << port_log2);
            wire [PORT_BITS-1:0] square_product = square[PORT_BITS*COPY +: PORT_BITS] * INDEX_SQUARED;
            wire [PORT_BITS-1:0] linear_term = linear * INDEX;
            wire [PORT_BITS-1:0] sum = offset + linear_term + square_term[w];

            always @(posedge block_clk) begin
                square_term[w] <= square_product;
                active[w] <= (INDEX & ~port_mask) == {PORT_BITS{1'b0}};
            end

            always @(posedge step_clk) begin
                sigma[w] <= sum & window_mask[COPY];
            end
        end
    endgenerate

    // SELECT MATRIX
    // decode[x][y] is set where sigma(x) = y, and a scatter uses its transpose. The direction is fixed for
    // each instance, so it is not registered with the map.
    wire [PORTS-1:0] decode [0:PORTS-1];
    wire [PORTS-1:0] select [0:PORTS-1];

    genvar x;
    genvar y;
    generate
        for (x = 0; x < PORTS; x = x + 1) begin : g_decode_row
            for (y = 0; y < PORTS; y = y + 1) begin : g_decode_bit
                localparam [PORT_BITS-1:0] TARGET = y;
                assign decode[x][y] = active[x] & (sigma[x] == TARGET);
                assign select[x][y] = scatter ? decode[y][x] : decode[x][y];
            end
        end
    endgenerate

    // DATA PATH
    integer v;
    integer u;
    always @(*) begin
        data_out = {PORTS*ITEM_BITS{1'b0}};
        for (v = 0; v < PORTS; v = v + 1) begin
            for (u = 0; u < PORTS; u = u + 1) begin
                data_out[v*ITEM_BITS +: ITEM_BITS] = data_out[v*ITEM_BITS +: ITEM_BITS] | ({ITEM_BITS{select[v][u]}} & data_in[u*ITEM_BITS +: ITEM_BITS]);
            end
        end
    end

endmodule
