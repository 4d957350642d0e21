// First-in first-out queue in clock-gated registers, with the head readable in the same cycle.
module register_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_BITS = 3,
    parameter HEAD_REGISTER = 0,  // n > 0: the head comes from n equal registers of its own, not through the entry mux
    parameter HEAD_COPIES = 1,    // without the head register: copies of the read pointer, each steering its share of the head
    parameter HEADS = (HEAD_REGISTER > 1) ? HEAD_REGISTER : 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             test_mode,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH*HEADS-1:0] head,  // HEADS equal copies
    output wire [WIDTH-1:0] head_next,   // with the head register: the head after this edge
    output wire             empty,
    output wire             overflow     // a push into a full queue that no pop made room for
);

    localparam DEPTH = 1 << DEPTH_BITS;

    // POINTERS
    // The fill level is kept beside the pointers, with its empty and full flags in registers of their own,
    // so that no pointer compare lies on the push and pop paths.
    reg  [DEPTH_BITS:0] write_pointer;
    reg  [DEPTH_BITS:0] read_pointer;
    reg  [DEPTH_BITS:0] count;
    reg                 none;
    reg                 full;
    wire                take = push & (~full | pop);
    wire                advance = pop & ~none;
    wire [DEPTH_BITS:0] count_next = count + {{DEPTH_BITS{1'b0}}, take} - {{DEPTH_BITS{1'b0}}, advance};

    assign empty = none;
    assign overflow = push & full & ~pop;

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= {(DEPTH_BITS+1){1'b0}};
            none <= 1'b1;
            full <= 1'b0;
        end else begin
            count <= count_next;
            none <= count_next == {(DEPTH_BITS+1){1'b0}};
            full <= count_next == DEPTH[DEPTH_BITS:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {(DEPTH_BITS+1){1'b0}};
            read_pointer <= {(DEPTH_BITS+1){1'b0}};
        end else begin
            if (take) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (advance) begin
                read_pointer <= read_pointer + 1'b1;
            end
        end
    end

    // ENTRIES
    wire [WIDTH-1:0] entry [0:DEPTH-1];

    genvar n;
    generate
        for (n = 0; n < DEPTH; n = n + 1) begin : g_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] data;

            clock_gate u_entry_gate (
                .clk       (clk),
                .rst_n     (rst_n),
                .enable    (take & (write_pointer[DEPTH_BITS-1:0] == n)),
                .scan_en   (scan_en),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign entry[n] = data;
        end
    endgenerate

    // HEAD
    generate
        if (HEAD_REGISTER != 0) begin : g_head_register
            // The pointer after the head is kept in a register of its own, so that a pop only chooses between
            // two entries and two flags that are already settled.
            reg  [DEPTH_BITS:0] read_after;
            reg                 single;         // one entry left
            wire                bypass = advance ? single : none;

            always @(posedge clk) begin
                if (!rst_n) begin
                    single <= 1'b0;
                end else begin
                    single <= count_next == {{DEPTH_BITS{1'b0}}, 1'b1};
                end
            end
            wire [WIDTH-1:0]    stay = entry[read_pointer[DEPTH_BITS-1:0]];
            wire [WIDTH-1:0]    move = entry[read_after[DEPTH_BITS-1:0]];
            reg  [WIDTH*HEADS-1:0] head_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    read_after <= {{DEPTH_BITS{1'b0}}, 1'b1};
                end else if (advance) begin
                    read_after <= read_after + 1'b1;
                end
            end

            assign head_next = bypass ? push_data : (advance ? move : stay);

            always @(posedge clk) begin
                head_q <= {HEADS{head_next}};
            end

            assign head = head_q;
        end else begin : g_head_mux
            reg [HEAD_COPIES*DEPTH_BITS-1:0] head_select;

            assign head_next = {WIDTH{1'b0}};

            always @(posedge clk) begin
                if (!rst_n) begin
                    head_select <= {(HEAD_COPIES*DEPTH_BITS){1'b0}};
                end else if (advance) begin
                    head_select <= {HEAD_COPIES{read_pointer[DEPTH_BITS-1:0] + 1'b1}};
                end
            end

            genvar b;
            for (b = 0; b < WIDTH; b = b + 1) begin : g_bit
                localparam COPY = b * HEAD_COPIES / WIDTH;
                wire [DEPTH-1:0] column;

                for (n = 0; n < DEPTH; n = n + 1) begin : g_column
                    assign column[n] = entry[n][b];
                end

                assign head[b] = column[head_select[COPY*DEPTH_BITS +: DEPTH_BITS]];
            end
        end
    endgenerate

endmodule
