// Output beat queue in command order in front of the m_bits stream.
module output_packer (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          test_mode,

    // OUTPUT COMMANDS
    input  wire [1:0]    unload_reserve,    // unload beats commanded in this cycle, ahead of the command below
    input  wire          command_valid,
    input  wire          command_op,        // 0 status beat, 1 cluster decision beats
    input  wire [63:0]   command_status,
    input  wire [1:0]    command_cluster,
    input  wire [2:0]    command_beats,
    output wire          decision_unclaimed, // a decision beat came with no command waiting for it

    // BEAT SOURCES
    input  wire          unload_valid,
    input  wire [63:0]   unload_data,
    input  wire [3:0]    decision_valid,
    input  wire [255:0]  decision_data,     // cluster c in bits [64c + 63:64c]

    // STREAM
    output reg  [63:0]   m_bits_tdata,
    output reg           m_bits_tvalid,
    output reg           m_bits_tlast,
    input  wire          m_bits_tready
);

    localparam OP_STATUS = 1'b0;
    localparam OP_DECISIONS = 1'b1;

    // ALLOCATION
    // Every command reserves its entries on arrival, so beats from sources of different latency still
    // leave in command order.
    // The sequencer holds one credit per entry, so the queue is never asked for more than it has.
    // A beat keeps its entry until it leaves on the stream. The head pointer and the entry's release follow
    // the transfer one edge later, from a register, so that m_bits_tready reaches no enable.
    reg  [2:0] tail;
    reg  [2:0] head_taken;             // entry of the beat on the stream, before the last transfer
    reg        taken;                  // a beat left at the last edge
    reg  [7:0] filled;

    wire       is_status = command_valid & (command_op == OP_STATUS);
    wire       is_decisions = command_valid & (command_op == OP_DECISIONS);
    wire [2:0] command_tail = tail + {1'b0, unload_reserve};
    wire [2:0] command_count = is_decisions ? command_beats : {2'b00, command_valid};

    wire [2:0] head = head_taken + {2'b00, taken};
    wire [2:0] head_after = head + 3'd1;
    wire       transfer = m_bits_tvalid & m_bits_tready;

    always @(posedge clk) begin
        if (!rst_n) begin
            tail <= 3'd0;
            head_taken <= 3'd0;
            taken <= 1'b0;
        end else begin
            tail <= command_tail + command_count;
            head_taken <= head;
            taken <= transfer;
        end
    end

    // UNLOAD SLOTS
    // Up to two unload beats are commanded at once (a read of both groups), the group-0 word first.
    // The entry of the next unload beat is registered from the slot list. A beat comes at least two cycles
    // after its command, so its slot is always written a cycle before it is read here.
    reg  [2:0] unload_slot [0:7];
    reg  [2:0] unload_write;
    reg  [2:0] unload_read;
    reg  [2:0] unload_entry;
    wire [2:0] unload_read_next = unload_read + {2'b00, unload_valid};

    always @(posedge clk) begin
        unload_entry <= unload_slot[unload_read_next];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            unload_write <= 3'd0;
            unload_read <= 3'd0;
        end else begin
            unload_write <= unload_write + {1'b0, unload_reserve};
            unload_read <= unload_read_next;
        end
    end

    always @(posedge clk) begin
        if (unload_reserve != 2'd0) begin
            unload_slot[unload_write] <= tail;
        end
        if (unload_reserve == 2'd2) begin
            unload_slot[unload_write + 3'd1] <= tail + 3'd1;
        end
    end

    // DECISION SLOTS
    // One entry per command: first reserved entry, beat count and cluster.
    reg  [2:0] decision_start [0:7];
    reg  [2:0] decision_count [0:7];
    reg  [1:0] decision_cluster [0:7];
    reg  [2:0] decision_write;
    reg  [2:0] decision_read;
    reg  [2:0] decision_done;           // beats of the head command already taken

    // The head command's fields are registered from the list. A command reaches the bank at least four
    // cycles before its first beat, so its fields are always settled a cycle after it is written.
    reg  [1:0] decision_source;
    reg  [2:0] decision_last;           // beats of the head command minus one
    reg  [2:0] decision_first_entry;
    wire       decision_pending = decision_write != decision_read;
    wire       decision_take = decision_pending & decision_valid[decision_source];
    wire       decision_finish = decision_take & (decision_done == decision_last);
    wire [2:0] decision_entry = decision_first_entry + decision_done;
    wire [2:0] decision_read_next = decision_read + {2'b00, decision_finish};

    always @(posedge clk) begin
        decision_source <= decision_cluster[decision_read_next];
        decision_last <= decision_count[decision_read_next] - 3'd1;
        decision_first_entry <= decision_start[decision_read_next];
    end
    wire [63:0] decision_beat = decision_data[64*decision_source +: 64];

    assign decision_unclaimed = |(decision_valid & ~({3'b000, decision_pending} << decision_source));

    always @(posedge clk) begin
        if (!rst_n) begin
            decision_write <= 3'd0;
            decision_read <= 3'd0;
            decision_done <= 3'd0;
        end else begin
            decision_write <= decision_write + {2'b00, is_decisions};
            if (decision_finish) begin
                decision_read <= decision_read_next;
                decision_done <= 3'd0;
            end else if (decision_take) begin
                decision_done <= decision_done + 3'd1;
            end
        end
    end

    // The list has a reset because the head fields are loaded from it before the first command, and the
    // take then reads decision_valid at decision_source.
    integer entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                decision_start[entry] <= 3'd0;
                decision_count[entry] <= 3'd0;
                decision_cluster[entry] <= 2'd0;
            end
        end else if (is_decisions) begin
            decision_start[decision_write] <= command_tail;
            decision_count[decision_write] <= command_beats;
            decision_cluster[decision_write] <= command_cluster;
        end
    end

    // STATUS WRITE
    // A status beat is written into its entry a cycle after its command, from registers, so that the
    // allocation sum does not steer the entry's data pins in the same cycle.
    reg         status_pending;
    reg  [2:0]  status_entry;
    reg  [63:0] status_data;
    wire        status_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            status_pending <= 1'b0;
        end else begin
            status_pending <= is_status;
        end
    end

    clock_gate u_status_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (is_status),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .gated_clk (status_clk)
    );

    always @(posedge status_clk) begin
        status_entry <= command_tail;
        status_data <= command_status;
    end

    // ENTRIES
    wire [63:0] entry_data [0:7];
    wire [7:0]  entry_last;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_entry
            wire        status_here = status_pending & (status_entry == n);
            wire        unload_here = unload_valid & (unload_entry == n);
            wire        decision_here = decision_take & (decision_entry == n);
            wire        entry_load = status_here | unload_here | decision_here;
            wire        entry_clk;
            reg  [63:0] data;
            reg         last;

            always @(posedge clk) begin
                if (!rst_n) begin
                    filled[n] <= 1'b0;
                end else if (entry_load) begin
                    filled[n] <= 1'b1;
                end else if (taken & (head_taken == n)) begin
                    filled[n] <= 1'b0;
                end
            end

            clock_gate u_entry_gate (
                .clk       (clk),
                .rst_n     (rst_n),
                .enable    (entry_load),
                .scan_en   (scan_en),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                last <= status_here;
                if (status_here) begin
                    data <= status_data;
                end else if (unload_here) begin
                    data <= unload_data;
                end else begin
                    data <= decision_beat;
                end
            end

            assign entry_data[n] = data;
            assign entry_last[n] = last;
        end
    endgenerate

    // STREAM REGISTER
    // m_bits_tready acts on this register in its own cycle, because a registered ready would repeat a beat.
    // The register takes the head entry at every edge, or the one after it when a beat leaves. The choice that
    // needs only registers is made first, so the ready pin only selects between two words at the register. It
    // has no clock gate, because a gate's clock arrives ahead of the registers' mean, against which the budget
    // of the ready input counts.
    wire       head_valid = filled[head];
    wire       ready_valid = m_bits_tvalid ? filled[head_after] : filled[head];

    always @(posedge clk) begin
        if (!rst_n) begin
            m_bits_tvalid <= 1'b0;
        end else begin
            m_bits_tvalid <= m_bits_tready ? ready_valid : head_valid;
        end
    end

    // The words are kept as wires, so that synthesis leaves the ready's choice at the register and does not
    // let it steer the entry selects behind it.
    (* keep *) wire [64:0] head_word = {entry_last[head], entry_data[head]};
    (* keep *) wire [64:0] next_word = {entry_last[head_after], entry_data[head_after]};
    (* keep *) wire [64:0] ready_word = m_bits_tvalid ? next_word : head_word;

    always @(posedge clk) begin
        {m_bits_tlast, m_bits_tdata} <= m_bits_tready ? ready_word : head_word;
    end

endmodule
