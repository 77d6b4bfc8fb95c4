module reset_x_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // PINS
  // Idle values: a toggling bitstream on every lane, a ready baseband without frames, no ring traffic,
  // functional mode.
  logic [7:0]   lane_clk = 8'h00;
  logic [7:0]   lane_rst_n = 8'h00;
  logic [15:0]  lane_data = 16'hAAAA;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  wire  [127:0] bb_data;
  wire  [2:0]   bb_lane;
  wire          bb_valid;
  logic         bb_ready = 1'b1;
  logic         bb_frame = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [8:0]   ring_in = 9'h000;
  wire  [8:0]   ring_out;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = 4'b0000;
  wire  [3:0]   scan_out;

  fribourg_ddc dut (
    .lane_clk_0   (lane_clk[0]),
    .lane_clk_1   (lane_clk[1]),
    .lane_clk_2   (lane_clk[2]),
    .lane_clk_3   (lane_clk[3]),
    .lane_clk_4   (lane_clk[4]),
    .lane_clk_5   (lane_clk[5]),
    .lane_clk_6   (lane_clk[6]),
    .lane_clk_7   (lane_clk[7]),
    .lane_rst_n_0 (lane_rst_n[0]),
    .lane_rst_n_1 (lane_rst_n[1]),
    .lane_rst_n_2 (lane_rst_n[2]),
    .lane_rst_n_3 (lane_rst_n[3]),
    .lane_rst_n_4 (lane_rst_n[4]),
    .lane_rst_n_5 (lane_rst_n[5]),
    .lane_rst_n_6 (lane_rst_n[6]),
    .lane_rst_n_7 (lane_rst_n[7]),
    .lane_data_0  (lane_data),
    .lane_data_1  (lane_data),
    .lane_data_2  (lane_data),
    .lane_data_3  (lane_data),
    .lane_data_4  (lane_data),
    .lane_data_5  (lane_data),
    .lane_data_6  (lane_data),
    .lane_data_7  (lane_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .bb_data      (bb_data),
    .bb_lane      (bb_lane),
    .bb_valid     (bb_valid),
    .bb_ready     (bb_ready),
    .bb_frame     (bb_frame),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // The lane clocks share one period and are spread in phase, because they are asynchronous to each other.
  localparam realtime LANE_PERIOD = 0.8138ns;
  localparam realtime CORE_PERIOD = 1.0172ns;
  localparam realtime SLOW_PERIOD = 10ns;   // ring and scan

  for (genvar lane = 0; lane < 8; lane++) begin : lane_clocks
    initial begin
      #(lane * 0.097ns);
      forever #(LANE_PERIOD / 2) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(SLOW_PERIOD / 2) ring_clk = ~ring_clk;

  initial begin
    #(SLOW_PERIOD / 4);
    forever #(SLOW_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // MONITORS
  // Sampling starts halfway through the reset, once every clock has seen it.
  localparam int RESET_CYCLES = 8;     // of the slow clocks
  localparam int RUN_CYCLES = 400;     // of the slow clocks, past the lanes' reload at word 64

  logic checking = 1'b0;

  reset_x_monitor #(.WIDTH(1), .NAME("bb_valid")) u_bb_valid (core_clk, checking, bb_valid);
  reset_x_monitor #(.WIDTH(3), .NAME("bb_lane"))  u_bb_lane  (core_clk, checking, bb_lane);
  reset_x_monitor #(.WIDTH(9), .NAME("ring_out")) u_ring_out (ring_clk, checking, ring_out);
  reset_x_monitor #(.WIDTH(4), .NAME("scan_out")) u_scan_out (scan_clk, checking, scan_out);

  // SEQUENCE
  int start_unknown;
  int failures;

  initial begin
    #1ps;
    start_unknown = $countbits({bb_valid, bb_lane, ring_out, scan_out}, 1'bx, 1'bz);

    #(RESET_CYCLES / 2 * SLOW_PERIOD);
    checking = 1'b1;
    #(RESET_CYCLES / 2 * SLOW_PERIOD + 1.3ns);
    lane_rst_n = 8'hFF;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(RUN_CYCLES * SLOW_PERIOD);
    checking = 1'b0;

    // VERDICT
    // Known outputs before the first edge mean the registers did not start unknown, so the run proves nothing.
    failures = u_bb_valid.report() + u_bb_lane.report() + u_ring_out.report() + u_scan_out.report();
    if (start_unknown == 0) begin
      $display("reset_x: no control output was unknown before the first clock edge");
      failures++;
    end
    if (failures == 0)
      $display("reset_x: fribourg_ddc PASS, %0d of 17 control bits unknown at the start, all known from %0.1f ns to %0.1f ns",
               start_unknown, RESET_CYCLES / 2 * SLOW_PERIOD / 1ns, $realtime / 1ns);
    else
      $error("reset_x: fribourg_ddc FAIL, %0d of 5 checks failed", failures);
    $finish;
  end

endmodule
