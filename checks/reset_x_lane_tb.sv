module reset_x_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // PINS
  // Idle values: a toggling bitstream, no ring traffic, no acknowledge, functional mode.
  logic         lane_clk = 1'b0;
  logic         lane_rst_n = 1'b0;
  logic [15:0]  lane_data = 16'hAAAA;
  wire  [127:0] word_data;
  wire          word_req;
  logic         word_ack = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [8:0]   ring_in = 9'h000;
  wire  [8:0]   ring_out;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = 4'b0000;
  wire  [3:0]   scan_out;

  ddc_lane dut (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .lane_data  (lane_data),
    .word_data  (word_data),
    .word_req   (word_req),
    .word_ack   (word_ack),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  localparam realtime LANE_PERIOD = 0.8138ns;
  localparam realtime SLOW_PERIOD = 10ns;   // ring and scan

  always #(LANE_PERIOD / 2) lane_clk = ~lane_clk;
  always #(SLOW_PERIOD / 2) ring_clk = ~ring_clk;

  initial begin
    #(SLOW_PERIOD / 4);
    forever #(SLOW_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // MONITORS
  // Sampling starts halfway through the reset, once every clock has seen it.
  localparam int RESET_CYCLES = 8;     // of the slow clocks
  localparam int RUN_CYCLES = 400;     // of the slow clocks, past the reload at word 64

  logic checking = 1'b0;

  reset_x_monitor #(.WIDTH(1), .NAME("word_req")) u_word_req (lane_clk, checking, word_req);
  reset_x_monitor #(.WIDTH(9), .NAME("ring_out")) u_ring_out (ring_clk, checking, ring_out);
  reset_x_monitor #(.WIDTH(4), .NAME("scan_out")) u_scan_out (scan_clk, checking, scan_out);

  // SEQUENCE
  int start_unknown;
  int failures;

  initial begin
    #1ps;
    start_unknown = $countbits({word_req, ring_out, scan_out}, 1'bx, 1'bz);

    #(RESET_CYCLES / 2 * SLOW_PERIOD);
    checking = 1'b1;
    #(RESET_CYCLES / 2 * SLOW_PERIOD + 1.3ns);
    lane_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(RUN_CYCLES * SLOW_PERIOD);
    checking = 1'b0;

    // VERDICT
    // Known outputs before the first edge mean the registers did not start unknown, so the run proves nothing.
    failures = u_word_req.report() + u_ring_out.report() + u_scan_out.report();
    if (start_unknown == 0) begin
      $display("reset_x: no control output was unknown before the first clock edge");
      failures++;
    end
    if (failures == 0)
      $display("reset_x: ddc_lane PASS, %0d of 14 control bits unknown at the start, all known from %0.1f ns to %0.1f ns",
               start_unknown, RESET_CYCLES / 2 * SLOW_PERIOD / 1ns, $realtime / 1ns);
    else
      $error("reset_x: ddc_lane FAIL, %0d of 4 checks failed", failures);
    $finish;
  end

endmodule
