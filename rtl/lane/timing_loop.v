// Gardner timing recovery with its PI loop filter, phase NCO and shifter select tree.
module timing_loop (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        z_valid,
  input  wire        z_detect,
  input  wire [15:0] z_i,
  input  wire [15:0] z_q,
  input  wire        tl_enable,
  input  wire [18:0] tl_step,
  input  wire [4:0]  kp_shift,
  input  wire [4:0]  ki_shift,
  output wire [15:0] phase_select,
  output wire [1:0]  phase_tag
);

  // DETECTOR HISTORY
  reg  [15:0] last_i;
  reg  [15:0] last_q;
  reg  [15:0] before_i;  // z[k-1] once output k is taken
  reg  [15:0] before_q;
  reg  [16:0] difference_i;
  reg  [16:0] difference_q;

  // Each stage below loads only in the cycle after its inputs change, once per output, behind
  // a clock gate of its own; in the other cycles it would load the value that it holds.
  wire history_clock;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (z_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  always @(posedge history_clock) begin
    difference_i <= {z_i[15], z_i} - {before_i[15], before_i};
    difference_q <= {z_q[15], z_q} - {before_q[15], before_q};
    before_i     <= last_i;
    before_q     <= last_q;
    last_i       <= z_i;
    last_q       <= z_q;
  end

  // STAGE CONTROL
  reg  [6:0]  stage_valid;
  reg  [6:0]  stage_detect;
  reg         enable_integral;
  reg         enable_value;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid     <= 7'd0;
      stage_detect    <= 7'd0;
      enable_integral <= 1'b0;
      enable_value    <= 1'b0;
    end else begin
      stage_valid     <= {stage_valid[5:0], z_valid};
      stage_detect    <= {stage_detect[5:0], z_detect};
      enable_integral <= tl_enable;
      enable_value    <= enable_integral;
    end
  end

  // STAGE GATES
  // The slices load one cycle after z_valid and the pairs two. The sums and the error share a
  // gate, as do the gain terms and their delayed copies.
  wire slice_clock;
  wire pair_clock;
  wire sum_clock;
  wire term_clock;

  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (slice_clock)
  );

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_valid[2] || stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (stage_valid[4] || stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (term_clock)
  );

  // DETECTOR PRODUCTS
  // The difference is cut into three unsigned slices and a signed top slice (bits 4:0, 8:5, 12:9
  // and 16:13), and the slice products are summed over two stages.
  wire signed [20:0] slice_product_i0;
  wire signed [19:0] slice_product_i1;
  wire signed [19:0] slice_product_i2;
  wire signed [19:0] slice_product_i3;
  wire signed [20:0] slice_product_q0;
  wire signed [19:0] slice_product_q1;
  wire signed [19:0] slice_product_q2;
  wire signed [19:0] slice_product_q3;

  assign slice_product_i0 = $signed(before_i) * $signed({1'b0, difference_i[4:0]});
  assign slice_product_i1 = $signed(before_i) * $signed({1'b0, difference_i[8:5]});
  assign slice_product_i2 = $signed(before_i) * $signed({1'b0, difference_i[12:9]});
  assign slice_product_i3 = $signed(before_i) * $signed(difference_i[16:13]);
  assign slice_product_q0 = $signed(before_q) * $signed({1'b0, difference_q[4:0]});
  assign slice_product_q1 = $signed(before_q) * $signed({1'b0, difference_q[8:5]});
  assign slice_product_q2 = $signed(before_q) * $signed({1'b0, difference_q[12:9]});
  assign slice_product_q3 = $signed(before_q) * $signed(difference_q[16:13]);

  reg  [20:0] slice_i0;
  reg  [19:0] slice_i1;
  reg  [19:0] slice_i2;
  reg  [19:0] slice_i3;
  reg  [20:0] slice_q0;
  reg  [19:0] slice_q1;
  reg  [19:0] slice_q2;
  reg  [19:0] slice_q3;

  always @(posedge slice_clock) begin
    slice_i0 <= slice_product_i0;
    slice_i1 <= slice_product_i1;
    slice_i2 <= slice_product_i2;
    slice_i3 <= slice_product_i3;
    slice_q0 <= slice_product_q0;
    slice_q1 <= slice_product_q1;
    slice_q2 <= slice_product_q2;
    slice_q3 <= slice_product_q3;
  end

  reg  [24:0] pair_low_i;   // z[k-1] times difference bits 8:0
  reg  [23:0] pair_high_i;  // z[k-1] times difference bits 16:9
  reg  [24:0] pair_low_q;
  reg  [23:0] pair_high_q;

  always @(posedge pair_clock) begin
    pair_low_i  <= {{4{slice_i0[20]}}, slice_i0} + {slice_i1, 5'd0};
    pair_high_i <= {{4{slice_i2[19]}}, slice_i2} + {slice_i3, 4'd0};
    pair_low_q  <= {{4{slice_q0[20]}}, slice_q0} + {slice_q1, 5'd0};
    pair_high_q <= {{4{slice_q2[19]}}, slice_q2} + {slice_q3, 4'd0};
  end

  reg  [32:0] product_i;
  reg  [32:0] product_q;
  reg  [33:0] error;

  always @(posedge sum_clock) begin
    product_i <= {{8{pair_low_i[24]}}, pair_low_i} + {pair_high_i, 9'd0};
    product_q <= {{8{pair_low_q[24]}}, pair_low_q} + {pair_high_q, 9'd0};
    error     <= {product_i[32], product_i} + {product_q[32], product_q};
  end

  // GAIN SHIFTS
  // Both shifted errors are clamped to 26 bits, which cannot change either saturated sum below.
  // A shift keeps the sign of the error, so one sign bit serves both terms.
  wire signed [33:0] integral_shifted;
  wire signed [33:0] proportional_shifted;
  wire               integral_fits;
  wire               proportional_fits;
  wire        [24:0] integral_clamped;
  wire        [24:0] proportional_clamped;

  assign integral_shifted     = $signed(error) >>> ki_shift;
  assign proportional_shifted = $signed(error) >>> kp_shift;
  assign integral_fits        = (integral_shifted[33:25] == {9{error[33]}});
  assign proportional_fits    = (proportional_shifted[33:25] == {9{error[33]}});
  assign integral_clamped     = integral_fits ? integral_shifted[24:0] : {25{~error[33]}};
  assign proportional_clamped = proportional_fits ? proportional_shifted[24:0] : {25{~error[33]}};

  reg         term_sign;
  reg  [24:0] integral_term;
  reg  [24:0] proportional_term;
  reg         proportional_sign;
  reg  [24:0] proportional_delayed;

  always @(posedge term_clock) begin
    term_sign            <= error[33];
    integral_term        <= integral_clamped;
    proportional_term    <= proportional_clamped;
    proportional_sign    <= term_sign;
    proportional_delayed <= proportional_term;
  end

  // LOOP FILTER
  reg  [23:0] integral;
  reg  [18:0] value;  // filter register, the NCO step
  wire [26:0] integral_sum;
  wire        integral_fits_sum;
  wire [23:0] integral_saturated;
  wire [26:0] value_sum;
  wire        value_fits;
  wire [18:0] value_saturated;

  assign integral_sum       = {{3{integral[23]}}, integral} + {term_sign, term_sign, integral_term};
  assign integral_fits_sum  = (integral_sum[26:23] == {4{integral_sum[26]}});
  assign integral_saturated = integral_fits_sum ? integral_sum[23:0] : {integral_sum[26], {23{~integral_sum[26]}}};

  assign value_sum       = {{3{integral[23]}}, integral} + {proportional_sign, proportional_sign, proportional_delayed};
  assign value_fits      = (value_sum[26:18] == {9{value_sum[26]}});
  assign value_saturated = value_fits ? value_sum[18:0] : {value_sum[26], {18{~value_sum[26]}}};

  always @(posedge clk) begin
    if (!rst_n) begin
      integral <= 24'd0;
    end else if (stage_valid[5]) begin
      if (!enable_integral) begin
        integral <= 24'd0;
      end else if (stage_detect[5]) begin
        integral <= integral_saturated;
      end
    end
  end

  // The register loads 22 cycles after the strobe sample, so the NCO takes the new step from sample 24 on.
  always @(posedge clk) begin
    if (!rst_n) begin
      value <= 19'd0;
    end else if (stage_valid[6]) begin
      if (!enable_value) begin
        value <= tl_step;
      end else if (stage_detect[6]) begin
        value <= value_saturated;
      end
    end
  end

  // PHASE NCO
  reg  [23:0] phase;
  reg  [1:0]  nco_tag;  // {borrow, carry} of the sample that phase belongs to
  wire [24:0] phase_sum;

  assign phase_sum = {1'b0, phase} + {{6{value[18]}}, value};

  always @(posedge clk) begin
    if (!rst_n) begin
      phase   <= 24'd0;
      nco_tag <= 2'd0;
    end else begin
      phase   <= phase_sum[23:0];
      nco_tag <= {phase_sum[24] & value[18], phase_sum[24] & ~value[18]};
    end
  end

  // SELECT AND REPLICAS
  // Two copies at the first level and four at the second, so each copy drives at most 12 shifter bits.
  reg  [3:0]  select;
  reg  [1:0]  select_tag;
  (* keep *) reg [3:0] replica_a0;
  (* keep *) reg [3:0] replica_a1;
  (* keep *) reg [3:0] replica_b0;
  (* keep *) reg [3:0] replica_b1;
  (* keep *) reg [3:0] replica_b2;
  (* keep *) reg [3:0] replica_b3;
  reg  [1:0]  replica_tag_a;
  reg  [1:0]  replica_tag_b;

  always @(posedge clk) begin
    if (!rst_n) begin
      select        <= 4'd0;
      select_tag    <= 2'd0;
      replica_a0    <= 4'd0;
      replica_a1    <= 4'd0;
      replica_b0    <= 4'd0;
      replica_b1    <= 4'd0;
      replica_b2    <= 4'd0;
      replica_b3    <= 4'd0;
      replica_tag_a <= 2'd0;
      replica_tag_b <= 2'd0;
    end else begin
      select        <= phase[23:20];
      select_tag    <= nco_tag;
      replica_a0    <= select;
      replica_a1    <= select;
      replica_b0    <= replica_a0;
      replica_b1    <= replica_a0;
      replica_b2    <= replica_a1;
      replica_b3    <= replica_a1;
      replica_tag_a <= select_tag;
      replica_tag_b <= replica_tag_a;
    end
  end

  assign phase_select = {replica_b3, replica_b2, replica_b1, replica_b0};
  assign phase_tag    = replica_tag_b;

endmodule
