// Any-to-any exchange of window items, steered by the QPP window permutation of one step.
module permutation_network #(
    parameter PORTS = 32,
    parameter PORT_BITS = 5,
    parameter ITEM_BITS = 16,
    parameter COPIES = 8,          // copies of the control inputs, copy k serving ports k PORTS/COPIES and on
    parameter SPLIT = 0,           // 1: the map is settled over two cycles (step_load, then map_load)
    parameter BINARY_MAP = 0       // with SPLIT, 1: each port's target is held in binary and decoded at every port
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,
    input  wire                         test_mode,

    input  wire                         block_load,
    input  wire [COPIES*3-1:0]          window_log2,   // log2 of the window count, 0 to PORT_BITS, equal copies
    input  wire [COPIES*PORT_BITS-1:0]  square,        // e of sigma(w) = b + a w + e w^2, equal copies

    input  wire                         step_load,
    input  wire                         map_load,      // with SPLIT, the cycle after step_load
    input  wire                         scatter,       // 0: port v takes item sigma(v), 1: item w goes to port sigma(w); held
    input  wire [COPIES*PORT_BITS-1:0]  linear,        // a, equal copies
    input  wire [COPIES*PORT_BITS-1:0]  offset,        // b, equal copies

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
    localparam HIGH_PORTS = PORTS / 4;

    reg [PORT_BITS-1:0] window_mask [0:COPIES-1];
    reg [PORT_BITS-1:0] square_term [0:PORTS-1];
    wire [PORTS-1:0]    active_next;

    genvar k;
    generate
        for (k = 0; k < COPIES; k = k + 1) begin : g_mask
            always @(posedge block_clk) begin
                window_mask[k] <= ~({PORT_BITS{1'b1}} << window_log2[3*k +: 3]);
            end
        end

        for (k = 0; k < PORTS; k = k + 1) begin : g_block
            localparam [PORT_BITS-1:0] INDEX = k;
            localparam integer SQUARED = (k * k) % PORTS;
            localparam [PORT_BITS-1:0] INDEX_SQUARED = SQUARED[PORT_BITS-1:0];
            localparam COPY = k * COPIES / PORTS;
            wire [PORT_BITS-1:0] port_mask = ~({PORT_BITS{1'b1}} << window_log2[3*COPY +: 3]);

            assign active_next[k] = (INDEX & ~port_mask) == {PORT_BITS{1'b0}};

            always @(posedge block_clk) begin
                square_term[k] <= square[PORT_BITS*COPY +: PORT_BITS] * INDEX_SQUARED;
            end
        end
    endgenerate

    // STEP STAGE
    // The window map of a step is registered here, so its control must come one cycle ahead of its items.
    // With SPLIT the linear part is registered first and the sum a cycle later, ready decoded, so that
    // control comes two cycles ahead.
    wire step_clk;

    clock_gate u_step_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (step_load),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (step_clk)
    );

    // decode[h][x][y] is set where sigma(x) = y, one copy for each half of the item bits
    localparam HALF_BITS = ITEM_BITS / 2;

    wire [PORTS-1:0] decode [0:1][0:PORTS-1];

    genvar w;
    genvar y;
    generate
        if (SPLIT) begin : g_split
            wire map_clk;

            clock_gate u_map_gate (
                .clk       (clk),
                .rst_n     (rst_n),
                .enable    (map_load),
                .scan_en   (scan_en),
                .test_mode (test_mode),
                .gated_clk (map_clk)
            );

            for (w = 0; w < PORTS; w = w + 1) begin : g_map
                localparam [PORT_BITS-1:0] INDEX = w;
                localparam COPY = w * COPIES / PORTS;
                wire [PORT_BITS-1:0] linear_term = linear[PORT_BITS*COPY +: PORT_BITS] * INDEX;
                wire [PORT_BITS-1:0] sum;
                wire [PORT_BITS-1:0] target;
                reg  [PORT_BITS-1:0] part;
                reg                  active;

                always @(posedge block_clk) begin
                    active <= active_next[w];
                end

                always @(posedge step_clk) begin
                    part <= offset[PORT_BITS*COPY +: PORT_BITS] + linear_term;
                end

                assign sum = part + square_term[w];
                assign target = sum & window_mask[COPY];

                // A scatter reads every port's row of the map at every output port, so there the target is
                // sent in binary (six wires a port) rather than as one-hot selects (24 wires a port).
                if (BINARY_MAP) begin : g_binary
                    reg [PORT_BITS-1:0] target_q;
                    reg                 live;

                    always @(posedge map_clk) begin
                        target_q <= target;
                        live <= active;
                    end

                    for (y = 0; y < PORTS; y = y + 1) begin : g_decode_bit
                        localparam [PORT_BITS-1:0] TARGET = y;
                        assign decode[0][w][y] = live & (target_q == TARGET);
                        assign decode[1][w][y] = live & (target_q == TARGET);
                    end
                end else begin : g_one_hot
                    reg [3:0]            low_hot [0:1];     // one-hot of target bits [1:0], a copy for each half
                    reg [HIGH_PORTS-1:0] high_hot [0:1];    // one-hot of the upper target bits, 0 if inactive

                    always @(posedge map_clk) begin
                        low_hot[0] <= 4'b0001 << target[1:0];
                        low_hot[1] <= 4'b0001 << target[1:0];
                        high_hot[0] <= {{(HIGH_PORTS-1){1'b0}}, active} << target[PORT_BITS-1:2];
                        high_hot[1] <= {{(HIGH_PORTS-1){1'b0}}, active} << target[PORT_BITS-1:2];
                    end

                    for (y = 0; y < PORTS; y = y + 1) begin : g_decode_bit
                        assign decode[0][w][y] = high_hot[0][y / 4] & low_hot[0][y % 4];
                        assign decode[1][w][y] = high_hot[1][y / 4] & low_hot[1][y % 4];
                    end
                end
            end
        end else begin : g_single
            for (w = 0; w < PORTS; w = w + 1) begin : g_map
                localparam [PORT_BITS-1:0] INDEX = w;
                localparam COPY = w * COPIES / PORTS;
                wire [PORT_BITS-1:0] linear_term = linear[PORT_BITS*COPY +: PORT_BITS] * INDEX;
                wire [PORT_BITS-1:0] sum = offset[PORT_BITS*COPY +: PORT_BITS] + linear_term + square_term[w];
                reg  [PORT_BITS-1:0] sigma [0:1];       // equal copies, one for each half of the item bits
                reg  [1:0]           active;

                always @(posedge block_clk) begin
                    active <= {2{active_next[w]}};
                end

                always @(posedge step_clk) begin
                    sigma[0] <= sum & window_mask[COPY];
                    sigma[1] <= sum & window_mask[COPY];
                end

                for (y = 0; y < PORTS; y = y + 1) begin : g_decode_bit
                    localparam [PORT_BITS-1:0] TARGET = y;
                    assign decode[0][w][y] = active[0] & (sigma[0] == TARGET);
                    assign decode[1][w][y] = active[1] & (sigma[1] == TARGET);
                end
            end
        end
    endgenerate

    // SELECT MATRIX
    // A scatter uses the transpose. The direction is fixed for each instance, so it is not registered with
    // the map.
    wire [PORTS-1:0] select [0:1][0:PORTS-1];

    genvar x;
    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_select_half
            for (x = 0; x < PORTS; x = x + 1) begin : g_select_row
                for (y = 0; y < PORTS; y = y + 1) begin : g_select_bit
                    assign select[h][x][y] = scatter ? decode[h][y][x] : decode[h][x][y];
                end
            end
        end
    endgenerate

    // DATA PATH
    integer v;
    integer u;
    integer half;
    always @(*) begin
        data_out = {PORTS*ITEM_BITS{1'b0}};
        for (half = 0; half < 2; half = half + 1) begin
            for (v = 0; v < PORTS; v = v + 1) begin
                for (u = 0; u < PORTS; u = u + 1) begin
                    data_out[v*ITEM_BITS + half*HALF_BITS +: HALF_BITS] = data_out[v*ITEM_BITS + half*HALF_BITS +: HALF_BITS] |
                        ({HALF_BITS{select[half][v][u]}} & data_in[u*ITEM_BITS + half*HALF_BITS +: HALF_BITS]);
                end
            end
        end
    end

endmodule
