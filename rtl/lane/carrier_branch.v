// Carrier branch: NCO mixer and decimate-by-4 channel filter, each on one time-shared multiplier.
module carrier_branch #(
  parameter TAPS = 16
) (
  input  wire               clk,          // carrier clock, gated
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               restart,
  input  wire               z_valid,
  input  wire               z_last,
  input  wire               z_warmup,
  input  wire [15:0]        z_i,
  input  wire [15:0]        z_q,
  input  wire [31:0]        frequency,
  input  wire [16*TAPS-1:0] coefficients, // tap t at [16t+15:16t]
  input  wire               enable,
  output reg  [31:0]        field,        // {Q, I}
  output reg                field_valid
);

  localparam SLOT_BITS = $clog2(TAPS);
  localparam [31:0] LAST_TAP = TAPS - 1;
  localparam [SLOT_BITS-1:0] LAST_SLOT = LAST_TAP[SLOT_BITS-1:0];

  wire datapath_rst_n = rst_n && !restart;

  // NCO
  // The phase, the angle and the input sample load once per input, behind one clock gate. The
  // gate also opens for the reset, which only the phase takes.
  reg [31:0]        theta;
  reg [9:0]         angle;
  reg signed [15:0] sample_i;
  reg signed [15:0] sample_q;
  wire              sample_clock;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (z_valid || !datapath_rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  always @(posedge sample_clock) begin
    if (!datapath_rst_n) begin
      theta <= 32'd0;
    end else begin
      theta <= theta + frequency;
    end
  end

  always @(posedge sample_clock) begin
    angle <= theta[31:22];
    sample_i <= z_i;
    sample_q <= z_q;
  end

  // MIXER SEQUENCE
  // Step n is the (n+1)th cycle after z_valid: cosine, sine, four products, two sums, memory write.
  reg [7:0] mix_step;

  always @(posedge clk) begin
    if (!datapath_rst_n) begin
      mix_step <= 8'd0;
    end else begin
      mix_step <= {mix_step[6:0], z_valid};
    end
  end

  // SINE TABLE
  // cos(i) = sin(i + 256), so the cosine moves one quadrant on.
  wire        mirror = mix_step[0] ? !angle[8] : angle[8];
  wire [7:0]  table_address = angle[7:0] ^ {8{mirror}};
  wire [14:0] table_value;
  reg  [14:0] cos_magnitude;
  reg  [14:0] sin_magnitude;
  reg         cos_negative;
  reg         sin_negative;

  sine_table u_table (
    .address (table_address),
    .value   (table_value)
  );

  always @(posedge clk) begin
    if (mix_step[0]) begin
      cos_magnitude <= table_value;
      cos_negative <= angle[9] ^ angle[8];
    end
  end

  always @(posedge clk) begin
    if (mix_step[1]) begin
      sin_magnitude <= table_value;
      sin_negative <= angle[9];
    end
  end

  // MIXER MULTIPLIER
  // Products in the order zI*cos, zQ*sin, zQ*cos, zI*sin; the table signs are applied in the sum.
  // Each product is formed from four partial products of the magnitude's nibbles, one cycle,
  // and their sum, the next cycle, so that each stage fits the lane cycle with margin.
  reg                take_i;         // steps 1 and 4
  reg                take_cos;       // steps 1 and 3

  // The operand selects are decoded a cycle early, because they fan out to every partial product.
  always @(posedge clk) begin
    take_i <= mix_step[0] || mix_step[3];
    take_cos <= mix_step[0] || mix_step[2];
  end

  // The products run from step 1 to step 5 behind their own gate.
  wire mix_clock;

  clock_gate u_mix_gate (
    .clk         (clk),
    .enable      (mix_step[1] || mix_step[2] || mix_step[3] || mix_step[4] || mix_step[5]),
    .test_enable (scan_en),
    .gated_clk   (mix_clock)
  );

  wire signed [15:0] mix_operand = take_i ? sample_i : sample_q;
  wire [14:0]        mix_magnitude = take_cos ? cos_magnitude : sin_magnitude;
  reg  signed [19:0] mix_partial0;
  reg  signed [19:0] mix_partial1;
  reg  signed [19:0] mix_partial2;
  reg  signed [18:0] mix_partial3;
  reg  signed [30:0] mix_product;

  always @(posedge mix_clock) begin
    mix_partial0 <= mix_operand * $signed({1'b0, mix_magnitude[3:0]});
    mix_partial1 <= mix_operand * $signed({1'b0, mix_magnitude[7:4]});
    mix_partial2 <= mix_operand * $signed({1'b0, mix_magnitude[11:8]});
    mix_partial3 <= mix_operand * $signed({1'b0, mix_magnitude[14:12]});
  end

  wire signed [30:0] mix_term0 = {{11{mix_partial0[19]}}, mix_partial0};
  wire signed [30:0] mix_term1 = {{7{mix_partial1[19]}}, mix_partial1, 4'd0};
  wire signed [30:0] mix_term2 = {{3{mix_partial2[19]}}, mix_partial2, 8'd0};
  wire signed [30:0] mix_term3 = {mix_partial3, 12'd0};

  always @(posedge mix_clock) begin
    mix_product <= mix_term0 + mix_term1 + mix_term2 + mix_term3;
  end

  // MIXER SUM
  wire              mix_accumulate = mix_step[3] || mix_step[4] || mix_step[5] || mix_step[6];
  wire              mix_start = mix_step[3] || mix_step[5];
  wire              mix_subtract = mix_start ? cos_negative : (mix_step[4] ? sin_negative : !sin_negative);
  reg  signed [32:0] mix_sum;
  wire signed [32:0] mix_base = mix_start ? 33'sd16384 : mix_sum;
  wire signed [32:0] mix_product_wide = {{2{mix_product[30]}}, mix_product};
  wire signed [32:0] mix_term = mix_subtract ? -mix_product_wide : mix_product_wide;

  wire               mix_sum_clock;

  clock_gate u_mix_sum_gate (
    .clk         (clk),
    .enable      (mix_accumulate),
    .test_enable (scan_en),
    .gated_clk   (mix_sum_clock)
  );

  always @(posedge mix_sum_clock) begin
    mix_sum <= mix_base + mix_term;
  end

  wire [17:0] mix_rounded = mix_sum[32:15];
  wire        mix_over = !mix_rounded[17] && mix_rounded[16:15] != 2'b00;
  wire        mix_under = mix_rounded[17] && mix_rounded[16:15] != 2'b11;
  wire [15:0] mix_saturated = mix_over ? 16'h7fff : (mix_under ? 16'h8000 : mix_rounded[15:0]);
  reg  [15:0] mixed_i;

  always @(posedge clk) begin
    if (mix_step[5]) begin
      mixed_i <= mix_saturated;
    end
  end

  // SAMPLE MEMORY
  // One clock gate per slot in place of a hold multiplexer on each of the 32 bits.
  reg  [SLOT_BITS-1:0] write_slot;
  wire [32*TAPS-1:0]   samples;          // slot s at [32s+31:32s], {Q, I}, no reset
  wire [31:0]          write_value = {mix_saturated, mixed_i};

  wire [SLOT_BITS-1:0] next_write_slot = write_slot == LAST_SLOT ? {SLOT_BITS{1'b0}} : write_slot + 1'b1;

  always @(posedge clk) begin
    if (!datapath_rst_n) begin
      write_slot <= {SLOT_BITS{1'b0}};
    end else if (mix_step[7]) begin
      write_slot <= next_write_slot;
    end
  end

  genvar slot;

  generate
    for (slot = 0; slot < TAPS; slot = slot + 1) begin : sample_slot
      localparam [31:0] SLOT_INDEX = slot;
      wire       slot_clock;
      reg [31:0] stored;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (mix_step[7] && write_slot == SLOT_INDEX[SLOT_BITS-1:0]),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always @(posedge slot_clock) begin
        stored <= write_value;
      end

      assign samples[32*slot +: 32] = stored;
    end
  endgenerate

  // FILTER SEQUENCE
  // The MAC reads the oldest sample first, a tap every two cycles, so it stays ahead of the mixer's writes.
  // The newest sample of the word is read last, well after the mixer has stored it.
  reg                 mac_run;
  reg                 mac_rail;        // 0 for I, 1 for Q
  reg [SLOT_BITS-1:0] mac_tap;
  reg [SLOT_BITS-1:0] read_slot;
  reg                 word_warmup;
  reg                 word_keep;
  reg                 field_keep;

  wire word_start = z_valid && z_last;
  wire [SLOT_BITS-1:0] next_read_slot = read_slot == LAST_SLOT ? {SLOT_BITS{1'b0}} : read_slot + 1'b1;

  always @(posedge clk) begin
    if (!datapath_rst_n) begin
      mac_run <= 1'b0;
      mac_rail <= 1'b0;
    end else if (word_start) begin
      mac_run <= 1'b1;
      mac_rail <= 1'b0;
    end else if (mac_run) begin
      mac_rail <= !mac_rail;
      if (mac_rail && mac_tap == {SLOT_BITS{1'b0}}) begin
        mac_run <= 1'b0;
      end
    end
  end

  // The mixer stores an output eight cycles after its z_valid, before the next z_valid (nine cycles at
  // the least), so at z_last the write slot is that of the word's last output and the oldest tap follows it.
  always @(posedge clk) begin
    if (word_start) begin
      mac_tap <= LAST_SLOT;
      read_slot <= next_write_slot;
    end else if (mac_run && mac_rail) begin
      mac_tap <= mac_tap - 1'b1;
      read_slot <= next_read_slot;
    end
  end

  // The enable is taken in the first MAC cycle, after a shadow load in the cycle of z_last.
  always @(posedge clk) begin
    if (word_start) begin
      word_warmup <= z_warmup;
    end
  end

  always @(posedge clk) begin
    if (mac_run && !mac_rail && mac_tap == LAST_SLOT) begin
      word_keep <= enable && !word_warmup;
    end
  end

  // Moved on with the last read, because the next word may start before this one leaves the accumulators.
  always @(posedge clk) begin
    if (mac_run && mac_rail && mac_tap == {SLOT_BITS{1'b0}}) begin
      field_keep <= word_keep;
    end
  end

  // FILTER READ
  reg signed [15:0] mac_coefficient;
  reg signed [15:0] mac_sample;
  reg               read_valid;
  reg               product_valid;
  reg               read_rail;
  reg               read_first;
  reg               read_last;

  // Padded to a power of two, so that no index can select past the end.
  localparam SLOTS = 1 << SLOT_BITS;
  wire [32*SLOTS-1:0] samples_padded;
  wire [16*SLOTS-1:0] coefficients_padded;

  assign samples_padded[32*TAPS-1:0] = samples;
  assign coefficients_padded[16*TAPS-1:0] = coefficients;

  generate
    if (SLOTS > TAPS) begin : padding
      assign samples_padded[32*SLOTS-1:32*TAPS] = {(32*(SLOTS-TAPS)){1'b0}};
      assign coefficients_padded[16*SLOTS-1:16*TAPS] = {(16*(SLOTS-TAPS)){1'b0}};
    end
  endgenerate

  wire [31:0] slot_value = samples_padded[32*read_slot +: 32];

  // The read, product and sum stages share one gate, open from the first read to the last sum.
  wire mac_clock;

  clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (mac_run || read_valid || product_valid),
    .test_enable (scan_en),
    .gated_clk   (mac_clock)
  );

  always @(posedge mac_clock) begin
    mac_coefficient <= coefficients_padded[16*mac_tap +: 16];
    mac_sample <= mac_rail ? slot_value[31:16] : slot_value[15:0];
  end

  always @(posedge clk) begin
    if (!datapath_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= mac_run;
    end
  end

  always @(posedge mac_clock) begin
    read_rail <= mac_rail;
    read_first <= mac_tap == LAST_SLOT;
    read_last <= mac_rail && mac_tap == {SLOT_BITS{1'b0}};
  end

  // FILTER MULTIPLIER
  // Split into nibbles of the sample as in the mixer.
  reg signed [19:0] mac_partial0;
  reg signed [19:0] mac_partial1;
  reg signed [19:0] mac_partial2;
  reg signed [19:0] mac_partial3;
  reg signed [31:0] mac_product;
  reg               product_rail;
  reg               product_first;
  reg               product_last;
  reg               sum_valid;
  reg               sum_rail;
  reg               sum_first;
  reg               sum_last;

  always @(posedge mac_clock) begin
    mac_partial0 <= mac_coefficient * $signed({1'b0, mac_sample[3:0]});
    mac_partial1 <= mac_coefficient * $signed({1'b0, mac_sample[7:4]});
    mac_partial2 <= mac_coefficient * $signed({1'b0, mac_sample[11:8]});
    mac_partial3 <= mac_coefficient * $signed(mac_sample[15:12]);
  end

  wire signed [31:0] mac_term0 = {{12{mac_partial0[19]}}, mac_partial0};
  wire signed [31:0] mac_term1 = {{8{mac_partial1[19]}}, mac_partial1, 4'd0};
  wire signed [31:0] mac_term2 = {{4{mac_partial2[19]}}, mac_partial2, 8'd0};
  wire signed [31:0] mac_term3 = {mac_partial3, 12'd0};

  always @(posedge mac_clock) begin
    mac_product <= mac_term0 + mac_term1 + mac_term2 + mac_term3;
  end

  always @(posedge clk) begin
    if (!datapath_rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= read_valid;
      sum_valid <= product_valid;
    end
  end

  always @(posedge mac_clock) begin
    product_rail <= read_rail;
    product_first <= read_first;
    product_last <= read_last;
  end

  always @(posedge clk) begin
    sum_rail <= product_rail;
    sum_first <= product_first;
    sum_last <= product_last;
  end

  // FILTER ACCUMULATORS
  // The rounding constant is the first addend, so the sums need no separate rounding adder.
  reg  signed [35:0] accumulator_i;
  reg  signed [35:0] accumulator_q;
  reg                accumulated_last;

  wire signed [35:0] mac_base = sum_first ? 36'sd16384 : (sum_rail ? accumulator_q : accumulator_i);
  wire signed [35:0] mac_product_wide = {{4{mac_product[31]}}, mac_product};
  wire signed [35:0] mac_sum = mac_base + mac_product_wide;

  wire               accumulator_i_clock;
  wire               accumulator_q_clock;

  clock_gate u_accumulator_i_gate (
    .clk         (clk),
    .enable      (sum_valid && !sum_rail),
    .test_enable (scan_en),
    .gated_clk   (accumulator_i_clock)
  );

  clock_gate u_accumulator_q_gate (
    .clk         (clk),
    .enable      (sum_valid && sum_rail),
    .test_enable (scan_en),
    .gated_clk   (accumulator_q_clock)
  );

  always @(posedge accumulator_i_clock) begin
    accumulator_i <= mac_sum;
  end

  always @(posedge accumulator_q_clock) begin
    accumulator_q <= mac_sum;
  end

  always @(posedge clk) begin
    if (!datapath_rst_n) begin
      accumulated_last <= 1'b0;
    end else begin
      accumulated_last <= sum_valid && sum_last;
    end
  end

  // OUTPUT
  wire [20:0] rounded_i = accumulator_i[35:15];
  wire [20:0] rounded_q = accumulator_q[35:15];
  wire        over_i = !rounded_i[20] && rounded_i[19:15] != 5'b00000;
  wire        under_i = rounded_i[20] && rounded_i[19:15] != 5'b11111;
  wire        over_q = !rounded_q[20] && rounded_q[19:15] != 5'b00000;
  wire        under_q = rounded_q[20] && rounded_q[19:15] != 5'b11111;
  wire [15:0] out_i = over_i ? 16'h7fff : (under_i ? 16'h8000 : rounded_i[15:0]);
  wire [15:0] out_q = over_q ? 16'h7fff : (under_q ? 16'h8000 : rounded_q[15:0]);

  wire        field_clock;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (accumulated_last),
    .test_enable (scan_en),
    .gated_clk   (field_clock)
  );

  always @(posedge field_clock) begin
    field <= field_keep ? {out_q, out_i} : 32'd0;
  end

  always @(posedge clk) begin
    if (!datapath_rst_n) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= accumulated_last;
    end
  end

endmodule
