// Any-to-any exchange of window items, steered by the QPP window permutation of one step.
module permutation_network #(
    parameter PORTS = 32,
    parameter PORT_BITS = 5,
    parameter ITEM_BITS = 16
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,
    input  wire                         test_mode,

    input  wire                         block_load,
    input  wire [2:0]                   window_log2,   // log2 of the window count, 0 to PORT_BITS
    input  wire [PORT_BITS-1:0]         square,        // e of sigma(w) = b + a w + e w^2

    input  wire                         step_load,
    input  wire                         scatter,       // 0: port v takes item sigma(v), 1: item w goes to port sigma(w)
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

    wire [PORT_BITS-1:0] window_mask_next = ~({PORT_BITS{1'b1}} << window_log2);

    reg [PORT_BITS-1:0] window_mask;
    reg [PORT_BITS-1:0] square_term [0:PORTS-1];
    reg [PORTS-1:0]     active;

    always @(posedge block_clk) begin
        if (!rst_n) begin
            window_mask <= {PORT_BITS{1'b0}};
        end else begin
            window_mask <= window_mask_next;
        end
    end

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
    reg                 scatter_q;

    genvar w;
    generate
        for (w = 0; w < PORTS; w = w + 1) begin : g_map
            localparam [PORT_BITS-1:0] INDEX = w;
            localparam integer SQUARED = (w * w) % PORTS;
            localparam [PORT_BITS-1:0] INDEX_SQUARED = SQUARED[PORT_BITS-1:0];
            wire [PORT_BITS-1:0] square_product = square * INDEX_SQUARED;
            wire [PORT_BITS-1:0] linear_term = linear * INDEX;
            wire [PORT_BITS-1:0] sum = offset + linear_term + square_term[w];

            always @(posedge block_clk) begin
                if (!rst_n) begin
                    square_term[w] <= {PORT_BITS{1'b0}};
                    active[w] <= 1'b0;
                end else begin
                    square_term[w] <= square_product;
                    active[w] <= (INDEX & ~window_mask_next) == {PORT_BITS{1'b0}};
                end
            end

            always @(posedge step_clk) begin
                if (!rst_n) begin
                    sigma[w] <= {PORT_BITS{1'b0}};
                end else begin
                    sigma[w] <= sum & window_mask;
                end
            end
        end
    endgenerate

    always @(posedge step_clk) begin
        if (!rst_n) begin
            scatter_q <= 1'b0;
        end else begin
            scatter_q <= scatter;
        end
    end

    // SELECT MATRIX
    // decode[x][y] is set where sigma(x) = y, and a scatter uses its transpose.
    wire [PORTS-1:0] decode [0:PORTS-1];
    wire [PORTS-1:0] select [0:PORTS-1];

    genvar x;
    genvar y;
    generate
        for (x = 0; x < PORTS; x = x + 1) begin : g_decode_row
            for (y = 0; y < PORTS; y = y + 1) begin : g_decode_bit
                localparam [PORT_BITS-1:0] TARGET = y;
                assign decode[x][y] = active[x] & (sigma[x] == TARGET);
                assign select[x][y] = scatter_q ? decode[y][x] : decode[x][y];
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
