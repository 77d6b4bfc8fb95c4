module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // PINS
  logic         scan_clk = 1'b0;
  logic [3:0]   scan_in = 4'b0000;
  wire  [3:0]   scan_out;
  wire  [127:0] word_data;
  wire          word_req;
  wire  [8:0]   ring_out;

  // Functional clocks and resets are held, and test_mode puts scan_clk on both trees.
  ddc_lane dut (
    .lane_clk   (1'b0),
    .lane_rst_n (1'b1),
    .lane_data  (16'h0000),
    .word_data  (word_data),
    .word_req   (word_req),
    .word_ack   (1'b0),
    .ring_clk   (1'b0),
    .ring_rst_n (1'b1),
    .ring_in    (9'h000),
    .ring_out   (ring_out),
    .scan_clk   (scan_clk),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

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
