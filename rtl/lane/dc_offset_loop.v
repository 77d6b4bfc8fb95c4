// First-order DC-offset loop per rail, run once per CIC output.
module dc_offset_loop (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [15:0] x_i,
  input  wire [15:0] x_q,
  input  wire        strobe,
  input  wire        strobe_warm,
  input  wire        strobe_last,
  input  wire        strobe_warmup,
  input  wire        strobe_detect,
  input  wire [3:0]  dc_shift,
  output reg         z_valid,
  output reg         z_last,
  output reg         z_warmup,
  output reg         z_detect,
  output wire [15:0] z_i,
  output wire [15:0] z_q
);

  // OUTPUT FLAGS
  reg         update_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      z_valid      <= 1'b0;
      z_last       <= 1'b0;
      z_warmup     <= 1'b0;
      z_detect     <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      z_valid      <= strobe;
      update_valid <= z_valid;
      if (strobe) begin
        z_last   <= strobe_last;
        z_warmup <= strobe_warmup;
        z_detect <= strobe_detect;
      end
    end
  end

  // UPDATE GATE
  // The updates are formed only in the cycle after z changes, and read in the next.
  wire update_clock;

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (z_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clock)
  );

  // RAILS
  wire [31:0] inputs;
  wire [31:0] outputs;

  assign inputs = {x_q, x_i};

  genvar rail;
  generate
    for (rail = 0; rail < 2; rail = rail + 1) begin : rails
      wire [15:0] x;
      reg  [23:0] accumulator;  // Q16.8
      reg  [15:0] z;
      reg  [23:0] update;
      wire [16:0] difference;
      wire [15:0] difference_saturated;
      wire [24:0] accumulator_sum;
      wire [23:0] accumulator_saturated;

      assign x = inputs[16 * rail +: 16];

      // CORRECTION
      assign difference           = {x[15], x} - {accumulator[23], accumulator[23:8]};
      assign difference_saturated = (difference[16] == difference[15]) ? difference[15:0] : {difference[16], {15{~difference[16]}}};

      always @(posedge clk) begin
        if (!rst_n) begin
          z <= 16'd0;
        end else if (strobe) begin
          z <= strobe_warm ? 16'd0 : difference_saturated;
        end
      end

      // ACCUMULATOR
      assign accumulator_sum       = {accumulator[23], accumulator} + {update[23], update};
      assign accumulator_saturated = (accumulator_sum[24] == accumulator_sum[23]) ? accumulator_sum[23:0] : {accumulator_sum[24], {23{~accumulator_sum[24]}}};

      always @(posedge update_clock) begin
        update <= $signed({z, 8'd0}) >>> dc_shift;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          accumulator <= 24'd0;
        end else if (update_valid) begin
          accumulator <= accumulator_saturated;
        end
      end

      assign outputs[16 * rail +: 16] = z;
    end
  endgenerate

  assign z_i = outputs[15:0];
  assign z_q = outputs[31:16];

endmodule
