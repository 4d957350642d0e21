// Decoder tile top: input FIFO, parser, sequencer, four lane clusters and the message bank.
module hasp_fec (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         link_clk,
  input  wire         link_rst_n,
  input  wire [127:0] s_llr_tdata,
  input  wire         s_llr_tvalid,
  input  wire         s_llr_tlast,
  output wire         s_llr_tready,
  output wire [63:0]  m_bits_tdata,
  output wire         m_bits_tvalid,
  output wire         m_bits_tlast,
  input  wire         m_bits_tready,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [31:0]  scan_in,
  output wire [31:0]  scan_out
);

// RESETS
wire core_rst_n;          // core logic reset from the FIFO handshake
reg  top_rst_n;           // matches the partitions' port register

always @(posedge clk)
  top_rst_n <= core_rst_n;

// INPUT FIFO AND PARSER
wire [127:0] beat_data;
wire         beat_last;
wire         beat_valid;
wire         beat_ready;

input_fifo u_fifo (
  .link_clk     (link_clk),
  .link_rst_n   (link_rst_n),
  .clk          (clk),
  .rst_n        (rst_n),
  .test_mode    (test_mode),
  .s_llr_tdata  (s_llr_tdata),
  .s_llr_tvalid (s_llr_tvalid),
  .s_llr_tlast  (s_llr_tlast),
  .s_llr_tready (s_llr_tready),
  .core_rst_n   (core_rst_n),
  .beat_data    (beat_data),
  .beat_last    (beat_last),
  .beat_valid   (beat_valid),
  .beat_ready   (beat_ready)
);

wire         parse_valid;
wire         parse_ready;
wire [127:0] parse_data;
wire         parse_header;
wire         parse_end;
wire [1:0]   parse_status;

packet_parser u_parser (
  .clk          (clk),
  .rst_n        (top_rst_n),
  .beat_data    (beat_data),
  .beat_last    (beat_last),
  .beat_valid   (beat_valid),
  .beat_ready   (beat_ready),
  .parse_valid  (parse_valid),
  .parse_ready  (parse_ready),
  .parse_data   (parse_data),
  .parse_header (parse_header),
  .parse_end    (parse_end),
  .parse_status (parse_status)
);

// SEQUENCER
wire         load_valid;
wire [10:0]  load_address;
wire [127:0] load_data;
wire [3:0]   bank_load_credit;
reg  [3:0]   load_credit;

// CREDIT RETURN
// The bank's credits reach the sequencer across C0, so a register beside the bank takes them first.
// The sequencer then sees each credit one cycle later, which only holds back its load beats.
always @(posedge clk)
  if (!top_rst_n)
    load_credit <= 4'd0;
  else
    load_credit <= bank_load_credit;

wire [1:0]   ctrl_mode;
wire [1:0]   ctrl_post_read;
wire [7:0]   ctrl_post_row_0;
wire [7:0]   ctrl_post_row_1;
wire         ctrl_post_first_group;
wire [5:0]   ctrl_post_rotation_0;
wire [5:0]   ctrl_post_rotation_1;
wire [1:0]   ctrl_post_target;
wire         ctrl_post_write_back;
wire [11:0]  ctrl_post_side_0;
wire [11:0]  ctrl_post_side_1;
wire [19:0]  ctrl_turbo_info;
wire [2:0]   ctrl_check_op;
wire [7:0]   ctrl_check_address;
wire [2:0]   ctrl_check_side;
wire [4:0]   ctrl_perm_square;
wire [2:0]   ctrl_perm_windows;
wire         ctrl_out_valid;
wire         ctrl_out_op;
wire [63:0]  ctrl_out_status;
wire [1:0]   ctrl_out_cluster;
wire [2:0]   ctrl_out_beats;
wire         stat_out_taken;
wire         stat_check_idle;
wire         stat_collision;

wire         ctrl_param_valid;
wire [3:0]   ctrl_param_select;
wire [127:0] ctrl_param_data;     // 32 bits a cluster
wire [3:0]   ctrl_send;
wire [3:0]   stat_row_valid;
wire [3:0]   stat_row_pass;
wire [3:0]   stat_trellis_idle;
wire [3:0]   stat_decisions;

kernel_sequencer u_sequencer (
  .clk                   (clk),
  .rst_n                 (top_rst_n),
  .parse_valid           (parse_valid),
  .parse_ready           (parse_ready),
  .parse_data            (parse_data),
  .parse_header          (parse_header),
  .parse_end             (parse_end),
  .parse_status          (parse_status),
  .load_valid            (load_valid),
  .load_address          (load_address),
  .load_data             (load_data),
  .load_credit           (load_credit),
  .ctrl_mode             (ctrl_mode),
  .ctrl_post_read        (ctrl_post_read),
  .ctrl_post_row_0       (ctrl_post_row_0),
  .ctrl_post_row_1       (ctrl_post_row_1),
  .ctrl_post_first_group (ctrl_post_first_group),
  .ctrl_post_rotation_0  (ctrl_post_rotation_0),
  .ctrl_post_rotation_1  (ctrl_post_rotation_1),
  .ctrl_post_target      (ctrl_post_target),
  .ctrl_post_write_back  (ctrl_post_write_back),
  .ctrl_post_side_0      (ctrl_post_side_0),
  .ctrl_post_side_1      (ctrl_post_side_1),
  .ctrl_turbo_info       (ctrl_turbo_info),
  .ctrl_check_op         (ctrl_check_op),
  .ctrl_check_address    (ctrl_check_address),
  .ctrl_check_side       (ctrl_check_side),
  .ctrl_perm_square      (ctrl_perm_square),
  .ctrl_perm_windows     (ctrl_perm_windows),
  .ctrl_out_valid        (ctrl_out_valid),
  .ctrl_out_op           (ctrl_out_op),
  .ctrl_out_status       (ctrl_out_status),
  .ctrl_out_cluster      (ctrl_out_cluster),
  .ctrl_out_beats        (ctrl_out_beats),
  .stat_out_taken        (stat_out_taken),
  .stat_check_idle       (stat_check_idle),
  .ctrl_param_valid      (ctrl_param_valid),
  .ctrl_param_select     (ctrl_param_select),
  .ctrl_param_data       (ctrl_param_data),
  .ctrl_send             (ctrl_send),
  .stat_row_valid        (stat_row_valid),
  .stat_row_pass         (stat_row_pass),
  .stat_trellis_idle     (stat_trellis_idle),
  .stat_decisions        (stat_decisions)
);

// BANK TO CLUSTERS
wire [511:0] bank_post;           // 128 bits a cluster
wire [3:0]   bank_post_valid;
wire [3:0]   bank_post_first;
wire [3:0]   bank_post_last;
wire [3:0]   bank_post_slot;
wire [79:0]  bank_post_info;      // 20 bits a cluster
wire [511:0] bank_msg;
wire [3:0]   bank_msg_valid;
wire [3:0]   bank_msg_first;
wire [3:0]   bank_msg_last;

// CLUSTERS TO BANK
wire [511:0] cluster_post;
wire [3:0]   cluster_post_valid;
wire [3:0]   cluster_post_first;
wire [3:0]   cluster_post_last;
wire [3:0]   cluster_post_slot;
wire [511:0] cluster_msg;
wire [3:0]   cluster_msg_valid;
wire [3:0]   cluster_msg_first;
wire [3:0]   cluster_msg_last;
wire [71:0]  cluster_msg_info;    // 18 bits a cluster

// LANE CLUSTERS
lane_cluster u_cluster_0 (
  .clk               (clk),
  .rst_n             (core_rst_n),
  .scan_en           (scan_en),
  .test_mode         (test_mode),
  .scan_in           (scan_in[5:0]),
  .scan_out          (scan_out[5:0]),
  .post_in           (bank_post[127:0]),
  .post_in_valid     (bank_post_valid[0]),
  .post_in_first     (bank_post_first[0]),
  .post_in_last      (bank_post_last[0]),
  .post_in_slot      (bank_post_slot[0]),
  .post_in_info      (bank_post_info[19:0]),
  .msg_in            (bank_msg[127:0]),
  .msg_in_valid      (bank_msg_valid[0]),
  .msg_in_first      (bank_msg_first[0]),
  .msg_in_last       (bank_msg_last[0]),
  .post_out          (cluster_post[127:0]),
  .post_out_valid    (cluster_post_valid[0]),
  .post_out_first    (cluster_post_first[0]),
  .post_out_last     (cluster_post_last[0]),
  .post_out_slot     (cluster_post_slot[0]),
  .msg_out           (cluster_msg[127:0]),
  .msg_out_valid     (cluster_msg_valid[0]),
  .msg_out_first     (cluster_msg_first[0]),
  .msg_out_last      (cluster_msg_last[0]),
  .msg_out_info      (cluster_msg_info[17:0]),
  .ctrl_mode         (ctrl_mode),
  .ctrl_param_valid  (ctrl_param_valid),
  .ctrl_param_select (ctrl_param_select),
  .ctrl_param_data   (ctrl_param_data[31:0]),
  .ctrl_send         (ctrl_send[0]),
  .stat_row_valid    (stat_row_valid[0]),
  .stat_row_pass     (stat_row_pass[0]),
  .stat_trellis_idle (stat_trellis_idle[0]),
  .stat_decisions    (stat_decisions[0])
);

lane_cluster u_cluster_1 (
  .clk               (clk),
  .rst_n             (core_rst_n),
  .scan_en           (scan_en),
  .test_mode         (test_mode),
  .scan_in           (scan_in[11:6]),
  .scan_out          (scan_out[11:6]),
  .post_in           (bank_post[255:128]),
  .post_in_valid     (bank_post_valid[1]),
  .post_in_first     (bank_post_first[1]),
  .post_in_last      (bank_post_last[1]),
  .post_in_slot      (bank_post_slot[1]),
  .post_in_info      (bank_post_info[39:20]),
  .msg_in            (bank_msg[255:128]),
  .msg_in_valid      (bank_msg_valid[1]),
  .msg_in_first      (bank_msg_first[1]),
  .msg_in_last       (bank_msg_last[1]),
  .post_out          (cluster_post[255:128]),
  .post_out_valid    (cluster_post_valid[1]),
  .post_out_first    (cluster_post_first[1]),
  .post_out_last     (cluster_post_last[1]),
  .post_out_slot     (cluster_post_slot[1]),
  .msg_out           (cluster_msg[255:128]),
  .msg_out_valid     (cluster_msg_valid[1]),
  .msg_out_first     (cluster_msg_first[1]),
  .msg_out_last      (cluster_msg_last[1]),
  .msg_out_info      (cluster_msg_info[35:18]),
  .ctrl_mode         (ctrl_mode),
  .ctrl_param_valid  (ctrl_param_valid),
  .ctrl_param_select (ctrl_param_select),
  .ctrl_param_data   (ctrl_param_data[63:32]),
  .ctrl_send         (ctrl_send[1]),
  .stat_row_valid    (stat_row_valid[1]),
  .stat_row_pass     (stat_row_pass[1]),
  .stat_trellis_idle (stat_trellis_idle[1]),
  .stat_decisions    (stat_decisions[1])
);

lane_cluster u_cluster_2 (
  .clk               (clk),
  .rst_n             (core_rst_n),
  .scan_en           (scan_en),
  .test_mode         (test_mode),
  .scan_in           (scan_in[17:12]),
  .scan_out          (scan_out[17:12]),
  .post_in           (bank_post[383:256]),
  .post_in_valid     (bank_post_valid[2]),
  .post_in_first     (bank_post_first[2]),
  .post_in_last      (bank_post_last[2]),
  .post_in_slot      (bank_post_slot[2]),
  .post_in_info      (bank_post_info[59:40]),
  .msg_in            (bank_msg[383:256]),
  .msg_in_valid      (bank_msg_valid[2]),
  .msg_in_first      (bank_msg_first[2]),
  .msg_in_last       (bank_msg_last[2]),
  .post_out          (cluster_post[383:256]),
  .post_out_valid    (cluster_post_valid[2]),
  .post_out_first    (cluster_post_first[2]),
  .post_out_last     (cluster_post_last[2]),
  .post_out_slot     (cluster_post_slot[2]),
  .msg_out           (cluster_msg[383:256]),
  .msg_out_valid     (cluster_msg_valid[2]),
  .msg_out_first     (cluster_msg_first[2]),
  .msg_out_last      (cluster_msg_last[2]),
  .msg_out_info      (cluster_msg_info[53:36]),
  .ctrl_mode         (ctrl_mode),
  .ctrl_param_valid  (ctrl_param_valid),
  .ctrl_param_select (ctrl_param_select),
  .ctrl_param_data   (ctrl_param_data[95:64]),
  .ctrl_send         (ctrl_send[2]),
  .stat_row_valid    (stat_row_valid[2]),
  .stat_row_pass     (stat_row_pass[2]),
  .stat_trellis_idle (stat_trellis_idle[2]),
  .stat_decisions    (stat_decisions[2])
);

lane_cluster u_cluster_3 (
  .clk               (clk),
  .rst_n             (core_rst_n),
  .scan_en           (scan_en),
  .test_mode         (test_mode),
  .scan_in           (scan_in[23:18]),
  .scan_out          (scan_out[23:18]),
  .post_in           (bank_post[511:384]),
  .post_in_valid     (bank_post_valid[3]),
  .post_in_first     (bank_post_first[3]),
  .post_in_last      (bank_post_last[3]),
  .post_in_slot      (bank_post_slot[3]),
  .post_in_info      (bank_post_info[79:60]),
  .msg_in            (bank_msg[511:384]),
  .msg_in_valid      (bank_msg_valid[3]),
  .msg_in_first      (bank_msg_first[3]),
  .msg_in_last       (bank_msg_last[3]),
  .post_out          (cluster_post[511:384]),
  .post_out_valid    (cluster_post_valid[3]),
  .post_out_first    (cluster_post_first[3]),
  .post_out_last     (cluster_post_last[3]),
  .post_out_slot     (cluster_post_slot[3]),
  .msg_out           (cluster_msg[511:384]),
  .msg_out_valid     (cluster_msg_valid[3]),
  .msg_out_first     (cluster_msg_first[3]),
  .msg_out_last      (cluster_msg_last[3]),
  .msg_out_info      (cluster_msg_info[71:54]),
  .ctrl_mode         (ctrl_mode),
  .ctrl_param_valid  (ctrl_param_valid),
  .ctrl_param_select (ctrl_param_select),
  .ctrl_param_data   (ctrl_param_data[127:96]),
  .ctrl_send         (ctrl_send[3]),
  .stat_row_valid    (stat_row_valid[3]),
  .stat_row_pass     (stat_row_pass[3]),
  .stat_trellis_idle (stat_trellis_idle[3]),
  .stat_decisions    (stat_decisions[3])
);

// MESSAGE BANK
wire [63:0]  bank_bits_data;
wire         bank_bits_valid;
wire         bank_bits_last;
wire         bank_bits_ready;

message_bank u_bank (
  .clk                   (clk),
  .rst_n                 (core_rst_n),
  .scan_en               (scan_en),
  .test_mode             (test_mode),
  .scan_in               (scan_in[29:24]),
  .scan_out              (scan_out[29:24]),
  .c0_post_out           (bank_post[127:0]),
  .c0_post_out_valid     (bank_post_valid[0]),
  .c0_post_out_first     (bank_post_first[0]),
  .c0_post_out_last      (bank_post_last[0]),
  .c0_post_out_slot      (bank_post_slot[0]),
  .c0_post_out_info      (bank_post_info[19:0]),
  .c0_post_in            (cluster_post[127:0]),
  .c0_post_in_valid      (cluster_post_valid[0]),
  .c0_post_in_first      (cluster_post_first[0]),
  .c0_post_in_last       (cluster_post_last[0]),
  .c0_post_in_slot       (cluster_post_slot[0]),
  .c0_msg_out            (bank_msg[127:0]),
  .c0_msg_out_valid      (bank_msg_valid[0]),
  .c0_msg_out_first      (bank_msg_first[0]),
  .c0_msg_out_last       (bank_msg_last[0]),
  .c0_msg_in             (cluster_msg[127:0]),
  .c0_msg_in_valid       (cluster_msg_valid[0]),
  .c0_msg_in_first       (cluster_msg_first[0]),
  .c0_msg_in_last        (cluster_msg_last[0]),
  .c0_msg_in_info        (cluster_msg_info[17:0]),
  .c1_post_out           (bank_post[255:128]),
  .c1_post_out_valid     (bank_post_valid[1]),
  .c1_post_out_first     (bank_post_first[1]),
  .c1_post_out_last      (bank_post_last[1]),
  .c1_post_out_slot      (bank_post_slot[1]),
  .c1_post_out_info      (bank_post_info[39:20]),
  .c1_post_in            (cluster_post[255:128]),
  .c1_post_in_valid      (cluster_post_valid[1]),
  .c1_post_in_first      (cluster_post_first[1]),
  .c1_post_in_last       (cluster_post_last[1]),
  .c1_post_in_slot       (cluster_post_slot[1]),
  .c1_msg_out            (bank_msg[255:128]),
  .c1_msg_out_valid      (bank_msg_valid[1]),
  .c1_msg_out_first      (bank_msg_first[1]),
  .c1_msg_out_last       (bank_msg_last[1]),
  .c1_msg_in             (cluster_msg[255:128]),
  .c1_msg_in_valid       (cluster_msg_valid[1]),
  .c1_msg_in_first       (cluster_msg_first[1]),
  .c1_msg_in_last        (cluster_msg_last[1]),
  .c1_msg_in_info        (cluster_msg_info[35:18]),
  .c2_post_out           (bank_post[383:256]),
  .c2_post_out_valid     (bank_post_valid[2]),
  .c2_post_out_first     (bank_post_first[2]),
  .c2_post_out_last      (bank_post_last[2]),
  .c2_post_out_slot      (bank_post_slot[2]),
  .c2_post_out_info      (bank_post_info[59:40]),
  .c2_post_in            (cluster_post[383:256]),
  .c2_post_in_valid      (cluster_post_valid[2]),
  .c2_post_in_first      (cluster_post_first[2]),
  .c2_post_in_last       (cluster_post_last[2]),
  .c2_post_in_slot       (cluster_post_slot[2]),
  .c2_msg_out            (bank_msg[383:256]),
  .c2_msg_out_valid      (bank_msg_valid[2]),
  .c2_msg_out_first      (bank_msg_first[2]),
  .c2_msg_out_last       (bank_msg_last[2]),
  .c2_msg_in             (cluster_msg[383:256]),
  .c2_msg_in_valid       (cluster_msg_valid[2]),
  .c2_msg_in_first       (cluster_msg_first[2]),
  .c2_msg_in_last        (cluster_msg_last[2]),
  .c2_msg_in_info        (cluster_msg_info[53:36]),
  .c3_post_out           (bank_post[511:384]),
  .c3_post_out_valid     (bank_post_valid[3]),
  .c3_post_out_first     (bank_post_first[3]),
  .c3_post_out_last      (bank_post_last[3]),
  .c3_post_out_slot      (bank_post_slot[3]),
  .c3_post_out_info      (bank_post_info[79:60]),
  .c3_post_in            (cluster_post[511:384]),
  .c3_post_in_valid      (cluster_post_valid[3]),
  .c3_post_in_first      (cluster_post_first[3]),
  .c3_post_in_last       (cluster_post_last[3]),
  .c3_post_in_slot       (cluster_post_slot[3]),
  .c3_msg_out            (bank_msg[511:384]),
  .c3_msg_out_valid      (bank_msg_valid[3]),
  .c3_msg_out_first      (bank_msg_first[3]),
  .c3_msg_out_last       (bank_msg_last[3]),
  .c3_msg_in             (cluster_msg[511:384]),
  .c3_msg_in_valid       (cluster_msg_valid[3]),
  .c3_msg_in_first       (cluster_msg_first[3]),
  .c3_msg_in_last        (cluster_msg_last[3]),
  .c3_msg_in_info        (cluster_msg_info[71:54]),
  .ctrl_mode             (ctrl_mode),
  .ctrl_post_read        (ctrl_post_read),
  .ctrl_post_row_0       (ctrl_post_row_0),
  .ctrl_post_row_1       (ctrl_post_row_1),
  .ctrl_post_first_group (ctrl_post_first_group),
  .ctrl_post_rotation_0  (ctrl_post_rotation_0),
  .ctrl_post_rotation_1  (ctrl_post_rotation_1),
  .ctrl_post_target      (ctrl_post_target),
  .ctrl_post_write_back  (ctrl_post_write_back),
  .ctrl_post_side_0      (ctrl_post_side_0),
  .ctrl_post_side_1      (ctrl_post_side_1),
  .ctrl_turbo_info       (ctrl_turbo_info),
  .ctrl_check_op         (ctrl_check_op),
  .ctrl_check_address    (ctrl_check_address),
  .ctrl_check_side       (ctrl_check_side),
  .ctrl_perm_square      (ctrl_perm_square),
  .ctrl_perm_windows     (ctrl_perm_windows),
  .ctrl_out_valid        (ctrl_out_valid),
  .ctrl_out_op           (ctrl_out_op),
  .ctrl_out_status       (ctrl_out_status),
  .ctrl_out_cluster      (ctrl_out_cluster),
  .ctrl_out_beats        (ctrl_out_beats),
  .stat_out_taken        (stat_out_taken),
  .stat_check_idle       (stat_check_idle),
  .stat_collision        (stat_collision),
  .load_valid            (load_valid),
  .load_address          (load_address),
  .load_data             (load_data),
  .load_credit           (bank_load_credit),
  .m_bits_tdata          (bank_bits_data),
  .m_bits_tvalid         (bank_bits_valid),
  .m_bits_tlast          (bank_bits_last),
  .m_bits_tready         (bank_bits_ready)
);

// OUTPUT SLICE
// m_bits_tready ends at the slice's registers, and the bank's stream port sees only a register.
stream_slice u_bits_slice (
  .clk       (clk),
  .rst_n     (top_rst_n),
  .in_data   (bank_bits_data),
  .in_last   (bank_bits_last),
  .in_valid  (bank_bits_valid),
  .in_ready  (bank_bits_ready),
  .out_data  (m_bits_tdata),
  .out_last  (m_bits_tlast),
  .out_valid (m_bits_tvalid),
  .out_ready (m_bits_tready)
);

// BANK COLLISION CHECK
// A lost write-back word or a check write meeting a read is a sequencer fault. The flag is judged only
// once the core logic has been in reset since the pin last fell, because every register starts at an
// unknown value. Only the assertion reads collision_armed.
reg collision_armed;

always @(posedge clk)
  if (!rst_n)
    collision_armed <= 1'b0;
  else if (!top_rst_n)
    collision_armed <= 1'b1;

always @(posedge clk)
  if (rst_n & collision_armed & top_rst_n)
    assert (!stat_collision);

// TOP SCAN CHAINS
// The top's two chains (clk and link_clk) are stitched after placement.
assign scan_out[31:30] = 2'b00;

endmodule
