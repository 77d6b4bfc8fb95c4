module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // PINS
  logic       scan_clk = 1'b0;
  logic [3:0] scan_in = 4'b0000;
  wire  [3:0] scan_out;

  // Functional clocks and resets are held, and test_mode puts scan_clk on every tree. The
  // functional data inputs take new random values on every cycle, so that every D cone changes
  // while the chains must still deliver their patterns: no D pin may be sampled in shift mode.
  logic [15:0] lane_data [8];
  logic        word_ack = 1'b0;
  logic        bb_ready = 1'b0;
  logic        bb_frame = 1'b0;
  logic [8:0]  ring_in = 9'h000;

  initial foreach (lane_data[index]) lane_data[index] = 16'h0000;

`ifdef SCAN_SHIFT_TOP
  wire [127:0] bb_data;
  wire [2:0]   bb_lane;
  wire         bb_valid;
  wire [8:0]   ring_out;

  fribourg_ddc dut (
    .lane_clk_0   (1'b0),
    .lane_clk_1   (1'b0),
    .lane_clk_2   (1'b0),
    .lane_clk_3   (1'b0),
    .lane_clk_4   (1'b0),
    .lane_clk_5   (1'b0),
    .lane_clk_6   (1'b0),
    .lane_clk_7   (1'b0),
    .lane_rst_n_0 (1'b1),
    .lane_rst_n_1 (1'b1),
    .lane_rst_n_2 (1'b1),
    .lane_rst_n_3 (1'b1),
    .lane_rst_n_4 (1'b1),
    .lane_rst_n_5 (1'b1),
    .lane_rst_n_6 (1'b1),
    .lane_rst_n_7 (1'b1),
    .lane_data_0  (lane_data[0]),
    .lane_data_1  (lane_data[1]),
    .lane_data_2  (lane_data[2]),
    .lane_data_3  (lane_data[3]),
    .lane_data_4  (lane_data[4]),
    .lane_data_5  (lane_data[5]),
    .lane_data_6  (lane_data[6]),
    .lane_data_7  (lane_data[7]),
    .core_clk     (1'b0),
    .core_rst_n   (1'b1),
    .bb_data      (bb_data),
    .bb_lane      (bb_lane),
    .bb_valid     (bb_valid),
    .bb_ready     (bb_ready),
    .bb_frame     (bb_frame),
    .ring_clk     (1'b0),
    .ring_rst_n   (1'b1),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_clk     (scan_clk),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  wire [127:0] word_data;
  wire         word_req;
  wire [8:0]   ring_out;

  ddc_lane dut (
    .lane_clk   (1'b0),
    .lane_rst_n (1'b1),
    .lane_data  (lane_data[0]),
    .word_data  (word_data),
    .word_req   (word_req),
    .word_ack   (word_ack),
    .ring_clk   (1'b0),
    .ring_rst_n (1'b1),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_clk   (scan_clk),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #5 scan_clk = ~scan_clk;

  // SETTINGS
  int          length [4];
  bit          invert [4];
  int          compared = 256;  // bits checked on each chain once it is full
  int unsigned seed = 1;
  int          cycles;

  // PATTERN
  // Each bit is read from scan_out[k] exactly length[k] cycles after it was put on scan_in[k].
  bit [3:0] applied [];
  int       mismatches [4];
  int       first_bad [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) begin
        $fatal(1, "scan_shift: chain %0d has no +length%0d or +invert%0d", k, k, k);
      end
      mismatches[k] = 0;
      first_bad[k] = -1;
    end
    void'($value$plusargs("compared=%d", compared));
    void'($value$plusargs("seed=%d", seed));
    cycles = compared;
    foreach (length[k]) if (length[k] + compared > cycles) cycles = length[k] + compared;
    applied = new[cycles];
    void'($urandom(seed));
    foreach (applied[n]) applied[n] = 4'($urandom());

    for (int n = 0; n < cycles; n++) begin
      @(negedge scan_clk);
      for (int k = 0; k < 4; k++) begin
        if (n >= length[k] && n < length[k] + compared &&
            scan_out[k] !== (applied[n - length[k]][k] ^ invert[k])) begin
          if (mismatches[k] == 0) first_bad[k] = n;
          mismatches[k]++;
        end
      end
      scan_in = applied[n];
      foreach (lane_data[index]) lane_data[index] = 16'($urandom());
      {word_ack, bb_ready, bb_frame, ring_in} = 12'($urandom());
    end

    // VERDICT
    for (int k = 0; k < 4; k++) begin
      if (mismatches[k] == 0) begin
        $display("scan_shift: chain %0d passes, %0d cycles, %0s", k, length[k],
                 invert[k] ? "inverted" : "true");
      end else begin
        $display("scan_shift: FAIL chain %0d: %0d of %0d bits wrong after %0d cycles, %0s expected, first at cycle %0d",
                 k, mismatches[k], compared, length[k], invert[k] ? "inverted" : "true", first_bad[k]);
      end
    end
    if (mismatches.sum() != 0) $fatal(1, "scan_shift: FAIL");
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
