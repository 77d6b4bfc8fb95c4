// Top of the uplink front end: eight lane partitions, their receivers, the jitter buffer and the baseband stream.
module fribourg_ddc (
  input  wire         lane_clk_0,
  input  wire         lane_clk_1,
  input  wire         lane_clk_2,
  input  wire         lane_clk_3,
  input  wire         lane_clk_4,
  input  wire         lane_clk_5,
  input  wire         lane_clk_6,
  input  wire         lane_clk_7,
  input  wire         lane_rst_n_0,
  input  wire         lane_rst_n_1,
  input  wire         lane_rst_n_2,
  input  wire         lane_rst_n_3,
  input  wire         lane_rst_n_4,
  input  wire         lane_rst_n_5,
  input  wire         lane_rst_n_6,
  input  wire         lane_rst_n_7,
  input  wire [15:0]  lane_data_0,
  input  wire [15:0]  lane_data_1,
  input  wire [15:0]  lane_data_2,
  input  wire [15:0]  lane_data_3,
  input  wire [15:0]  lane_data_4,
  input  wire [15:0]  lane_data_5,
  input  wire [15:0]  lane_data_6,
  input  wire [15:0]  lane_data_7,
  input  wire         core_clk,
  input  wire         core_rst_n,
  output wire [127:0] bb_data,
  output wire [2:0]   bb_lane,
  output wire         bb_valid,
  input  wire         bb_ready,
  input  wire         bb_frame,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire [8:0]   ring_in,
  output wire [8:0]   ring_out,
  input  wire         scan_clk,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  // CLOCKS AND RESETS
  wire core_clock;
  wire ring_clock;
  wire core_reset_n;
  wire ring_reset_n;

  clock_mux u_core_clk_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  clock_mux u_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // LANES
  // The ring and the four scan chains run west to east through the lanes. The top's own scan
  // segment is stitched in layout between lane 7 and scan_out.
  wire [1023:0] word_data;
  wire [7:0]    word_req;
  wire [7:0]    word_ack;
  wire [80:0]   ring_hop;     // hop L enters lane L, hop 8 the top node
  wire [35:0]   scan_hop;     // hop L enters lane L, hop 8 leaves lane 7 for the top segment

  assign ring_hop[8:0] = ring_in;
  assign scan_hop[3:0] = scan_in;
  assign scan_out = scan_hop[35:32];

  ddc_lane u_lane0 (
    .lane_clk   (lane_clk_0),
    .lane_rst_n (lane_rst_n_0),
    .lane_data  (lane_data_0),
    .word_data  (word_data[127:0]),
    .word_req   (word_req[0]),
    .word_ack   (word_ack[0]),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_hop[8:0]),
    .ring_out   (ring_hop[17:9]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_hop[3:0]),
    .scan_out   (scan_hop[7:4])
  );

  ddc_lane u_lane1 (
    .lane_clk   (lane_clk_1),
    .lane_rst_n (lane_rst_n_1),
    .lane_data  (lane_data_1),
    .word_data  (word_data[255:128]),
    .word_req   (word_req[1]),
    .word_ack   (word_ack[1]),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_hop[17:9]),
    .ring_out   (ring_hop[26:18]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_hop[7:4]),
    .scan_out   (scan_hop[11:8])
  );

  ddc_lane u_lane2 (
    .lane_clk   (lane_clk_2),
    .lane_rst_n (lane_rst_n_2),
    .lane_data  (lane_data_2),
    .word_data  (word_data[383:256]),
    .word_req   (word_req[2]),
    .word_ack   (word_ack[2]),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_hop[26:18]),
    .ring_out   (ring_hop[35:27]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_hop[11:8]),
    .scan_out   (scan_hop[15:12])
  );

  ddc_lane u_lane3 (
    .lane_clk   (lane_clk_3),
    .lane_rst_n (lane_rst_n_3),
    .lane_data  (lane_data_3),
    .word_data  (word_data[511:384]),
    .word_req   (word_req[3]),
    .word_ack   (word_ack[3]),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_hop[35:27]),
    .ring_out   (ring_hop[44:36]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_hop[15:12]),
    .scan_out   (scan_hop[19:16])
  );

  ddc_lane u_lane4 (
    .lane_clk   (lane_clk_4),
    .lane_rst_n (lane_rst_n_4),
    .lane_data  (lane_data_4),
    .word_data  (word_data[639:512]),
    .word_req   (word_req[4]),
    .word_ack   (word_ack[4]),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_hop[44:36]),
    .ring_out   (ring_hop[53:45]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_hop[19:16]),
    .scan_out   (scan_hop[23:20])
  );

  ddc_lane u_lane5 (
    .lane_clk   (lane_clk_5),
    .lane_rst_n (lane_rst_n_5),
    .lane_data  (lane_data_5),
    .word_data  (word_data[767:640]),
    .word_req   (word_req[5]),
    .word_ack   (word_ack[5]),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_hop[53:45]),
    .ring_out   (ring_hop[62:54]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_hop[23:20]),
    .scan_out   (scan_hop[27:24])
  );

  ddc_lane u_lane6 (
    .lane_clk   (lane_clk_6),
    .lane_rst_n (lane_rst_n_6),
    .lane_data  (lane_data_6),
    .word_data  (word_data[895:768]),
    .word_req   (word_req[6]),
    .word_ack   (word_ack[6]),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_hop[62:54]),
    .ring_out   (ring_hop[71:63]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_hop[27:24]),
    .scan_out   (scan_hop[31:28])
  );

  ddc_lane u_lane7 (
    .lane_clk   (lane_clk_7),
    .lane_rst_n (lane_rst_n_7),
    .lane_data  (lane_data_7),
    .word_data  (word_data[1023:896]),
    .word_req   (word_req[7]),
    .word_ack   (word_ack[7]),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_hop[71:63]),
    .ring_out   (ring_hop[80:72]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_hop[31:28]),
    .scan_out   (scan_hop[35:32])
  );

  // RECEIVERS
  wire [1023:0] rx_word;
  wire [7:0]    rx_valid;
  wire [7:0]    hold_off;

  lane_receiver u_receiver0 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .lane_rst_n (lane_rst_n_0),
    .word_req   (word_req[0]),
    .word_data  (word_data[127:0]),
    .word_ack   (word_ack[0]),
    .word       (rx_word[127:0]),
    .word_valid (rx_valid[0]),
    .hold_off   (hold_off[0])
  );

  lane_receiver u_receiver1 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .lane_rst_n (lane_rst_n_1),
    .word_req   (word_req[1]),
    .word_data  (word_data[255:128]),
    .word_ack   (word_ack[1]),
    .word       (rx_word[255:128]),
    .word_valid (rx_valid[1]),
    .hold_off   (hold_off[1])
  );

  lane_receiver u_receiver2 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .lane_rst_n (lane_rst_n_2),
    .word_req   (word_req[2]),
    .word_data  (word_data[383:256]),
    .word_ack   (word_ack[2]),
    .word       (rx_word[383:256]),
    .word_valid (rx_valid[2]),
    .hold_off   (hold_off[2])
  );

  lane_receiver u_receiver3 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .lane_rst_n (lane_rst_n_3),
    .word_req   (word_req[3]),
    .word_data  (word_data[511:384]),
    .word_ack   (word_ack[3]),
    .word       (rx_word[511:384]),
    .word_valid (rx_valid[3]),
    .hold_off   (hold_off[3])
  );

  lane_receiver u_receiver4 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .lane_rst_n (lane_rst_n_4),
    .word_req   (word_req[4]),
    .word_data  (word_data[639:512]),
    .word_ack   (word_ack[4]),
    .word       (rx_word[639:512]),
    .word_valid (rx_valid[4]),
    .hold_off   (hold_off[4])
  );

  lane_receiver u_receiver5 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .lane_rst_n (lane_rst_n_5),
    .word_req   (word_req[5]),
    .word_data  (word_data[767:640]),
    .word_ack   (word_ack[5]),
    .word       (rx_word[767:640]),
    .word_valid (rx_valid[5]),
    .hold_off   (hold_off[5])
  );

  lane_receiver u_receiver6 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .lane_rst_n (lane_rst_n_6),
    .word_req   (word_req[6]),
    .word_data  (word_data[895:768]),
    .word_ack   (word_ack[6]),
    .word       (rx_word[895:768]),
    .word_valid (rx_valid[6]),
    .hold_off   (hold_off[6])
  );

  lane_receiver u_receiver7 (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .lane_rst_n (lane_rst_n_7),
    .word_req   (word_req[7]),
    .word_data  (word_data[1023:896]),
    .word_ack   (word_ack[7]),
    .word       (rx_word[1023:896]),
    .word_valid (rx_valid[7]),
    .hold_off   (hold_off[7])
  );
  // CONFIGURATION
  wire        enable;
  wire        realign;
  wire [7:0]  playout;
  wire [7:0]  idle;
  wire [63:0] lane_delay;
  wire        aligned;
  wire        overflow_event;
  wire [7:0]  drift_event;
  wire [7:0]  underflow_event;

  top_registers u_top_registers (
    .ring_clk         (ring_clock),
    .ring_rst_n       (ring_reset_n),
    .ring_rst_n_async (ring_rst_n),
    .ring_in          (ring_hop[80:72]),
    .ring_out         (ring_out),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .test_mode        (test_mode),
    .enable           (enable),
    .realign          (realign),
    .playout          (playout),
    .idle             (idle),
    .lane_delay       (lane_delay),
    .aligned          (aligned),
    .overflow_event   (overflow_event),
    .drift_event      (drift_event),
    .underflow_event  (underflow_event)
  );

  // READ SCHEDULER
  wire        tick;
  wire [63:0] expected;
  wire [63:0] write_pointer;
  wire [7:0]  fill_complete;
  wire        slot_valid;
  wire [2:0]  slot_lane;
  wire        tick_end;
  wire        flush;
  wire        issue;
  wire [2:0]  head_lane;
  wire [1:0]  head_lag;
  wire [7:0]  access_read;
  wire [7:0]  access_addr;
  wire        data_valid;
  wire [2:0]  data_lane;
  wire        data_zero;
  wire        all_idle;

  read_scheduler u_read_scheduler (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .bb_frame        (bb_frame),
    .enable          (enable),
    .realign         (realign),
    .playout         (playout),
    .lane_delay      (lane_delay),
    .write_pointer   (write_pointer),
    .fill_complete   (fill_complete),
    .tick            (tick),
    .aligned         (aligned),
    .expected        (expected),
    .slot_valid      (slot_valid),
    .slot_lane       (slot_lane),
    .tick_end        (tick_end),
    .flush           (flush),
    .issue           (issue),
    .head_lane       (head_lane),
    .head_lag        (head_lag),
    .access_read     (access_read),
    .access_addr     (access_addr),
    .data_valid      (data_valid),
    .data_lane       (data_lane),
    .data_zero       (data_zero),
    .all_idle        (all_idle),
    .drift_event     (drift_event),
    .underflow_event (underflow_event)
  );

  // JITTER BUFFER
  wire [1023:0] sram_rdata;

  jitter_buffer u_jitter_buffer (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .rx_word       (rx_word),
    .rx_valid      (rx_valid),
    .hold_off      (hold_off),
    .idle          (idle),
    .tick          (tick),
    .aligned       (aligned),
    .expected      (expected),
    .access_read   (access_read),
    .access_addr   (access_addr),
    .write_pointer (write_pointer),
    .fill_complete (fill_complete),
    .rdata         (sram_rdata)
  );

  // READ PATH AND STREAM
  wire         quad_valid;
  wire [2:0]   quad_lane;
  wire [127:0] quad_word;
  wire         final_load;
  wire         final_from_fifo;
  wire [127:0] fifo_head;
  wire         path_enable;

  read_mux u_read_mux (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .path_enable     (path_enable),
    .rdata           (sram_rdata),
    .data_valid      (data_valid),
    .data_lane       (data_lane),
    .data_zero       (data_zero),
    .quad_valid      (quad_valid),
    .quad_lane       (quad_lane),
    .quad_word       (quad_word),
    .final_load      (final_load),
    .final_from_fifo (final_from_fifo),
    .fifo_head       (fifo_head),
    .bb_data         (bb_data)
  );

  bb_stream u_bb_stream (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .all_idle        (all_idle),
    .slot_valid      (slot_valid),
    .slot_lane       (slot_lane),
    .tick_end        (tick_end),
    .flush           (flush),
    .issue           (issue),
    .head_lane       (head_lane),
    .head_lag        (head_lag),
    .overflow_event  (overflow_event),
    .word_valid      (quad_valid),
    .word_lane       (quad_lane),
    .quad_word       (quad_word),
    .final_load      (final_load),
    .final_from_fifo (final_from_fifo),
    .fifo_head       (fifo_head),
    .path_enable     (path_enable),
    .bb_valid        (bb_valid),
    .bb_lane         (bb_lane),
    .bb_ready        (bb_ready)
  );

endmodule
