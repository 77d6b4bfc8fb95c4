// Lane partition: demodulates one fiber's bitstream into four carriers and hands the words to the top.
module ddc_lane #(
  parameter TAPS = 12
) (
  input  wire         lane_clk,
  input  wire         lane_rst_n,
  input  wire [15:0]  lane_data,
  output wire [127:0] word_data,
  output wire         word_req,
  input  wire         word_ack,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire [8:0]   ring_in,
  output wire [8:0]   ring_out,
  input  wire         scan_clk,
  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out
);

  // SCAN
  // Tied low until the chains are stitched in layout.
  assign scan_out = 4'b0000;

  // CLOCK ROOTS
  wire lane_clock;
  wire ring_clock;

  clock_mux u_lane_clk_mux (
    .clk0    (lane_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (lane_clock)
  );

  clock_mux u_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  // RESETS
  wire lane_reset_n;
  wire ring_reset_n;

  reset_sync u_lane_reset_sync (
    .clk       (lane_clock),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // ROOT CLOCK GATES
  // scan_en opens every gate in shift mode, so each chain shifts, while capture still tests the enables.
  wire front_enable;
  wire carrier_enable;
  wire front_clock;
  wire carrier_clock0;
  wire carrier_clock1;
  wire carrier_clock2;
  wire carrier_clock3;

  clock_gate u_front_gate (
    .clk         (lane_clock),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clock)
  );

  clock_gate u_carrier_gate0 (
    .clk         (lane_clock),
    .enable      (carrier_enable),
    .test_enable (scan_en),
    .gated_clk   (carrier_clock0)
  );

  clock_gate u_carrier_gate1 (
    .clk         (lane_clock),
    .enable      (carrier_enable),
    .test_enable (scan_en),
    .gated_clk   (carrier_clock1)
  );

  clock_gate u_carrier_gate2 (
    .clk         (lane_clock),
    .enable      (carrier_enable),
    .test_enable (scan_en),
    .gated_clk   (carrier_clock2)
  );

  clock_gate u_carrier_gate3 (
    .clk         (lane_clock),
    .enable      (carrier_enable),
    .test_enable (scan_en),
    .gated_clk   (carrier_clock3)
  );

  // SHADOW SETTINGS
  wire               idle;
  wire               tl_enable;
  wire [3:0]         dc_shift;
  wire [4:0]         kp_shift;
  wire [4:0]         ki_shift;
  wire [18:0]        tl_step;
  wire [127:0]       frequency;
  wire [3:0]         carrier_en;
  wire [64*TAPS-1:0] coefficients;
  wire               load_front;
  wire               load_back;
  wire               word_drop;

  lane_registers #(
    .TAPS (TAPS)
  ) u_registers (
    .ring_clk         (ring_clock),
    .ring_rst_n       (ring_reset_n),
    .ring_rst_n_async (ring_rst_n),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .lane_clk         (lane_clock),
    .lane_rst_n       (lane_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .load_front       (load_front),
    .load_back        (load_back),
    .word_drop        (word_drop),
    .idle             (idle),
    .tl_enable        (tl_enable),
    .dc_shift         (dc_shift),
    .kp_shift         (kp_shift),
    .ki_shift         (ki_shift),
    .tl_step          (tl_step),
    .frequency        (frequency),
    .carrier_en       (carrier_en),
    .coefficients     (coefficients)
  );

  // FRONT END
  wire        restart;
  wire        z_valid;
  wire [15:0] z_i;
  wire [15:0] z_q;
  wire        z_last;
  wire        z_warmup;

  lane_frontend u_frontend (
    .clk            (lane_clock),
    .clk_front      (front_clock),
    .rst_n          (lane_reset_n),
    .scan_en        (scan_en),
    .lane_data      (lane_data),
    .dc_shift       (dc_shift),
    .tl_enable      (tl_enable),
    .tl_step        (tl_step),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .idle           (idle),
    .front_enable   (front_enable),
    .carrier_enable (carrier_enable),
    .load_front     (load_front),
    .load_back      (load_back),
    .restart        (restart),
    .z_valid        (z_valid),
    .z_i            (z_i),
    .z_q            (z_q),
    .z_last         (z_last),
    .z_warmup       (z_warmup)
  );

  // CARRIERS
  // The four branches run in step, so the port takes the valid flag of branch 0 for all four fields.
  /* verilator lint_off PINCONNECTEMPTY */
  wire [127:0] fields;
  wire         field_valid;

  carrier_branch #(
    .TAPS (TAPS)
  ) u_carrier0 (
    .clk          (carrier_clock0),
    .rst_n        (lane_reset_n),
    .scan_en      (scan_en),
    .restart      (restart),
    .z_valid      (z_valid),
    .z_last       (z_last),
    .z_warmup     (z_warmup),
    .z_i          (z_i),
    .z_q          (z_q),
    .frequency    (frequency[31:0]),
    .coefficients (coefficients[16*TAPS-1:0]),
    .enable       (carrier_en[0]),
    .field        (fields[31:0]),
    .field_valid  (field_valid)
  );

  carrier_branch #(
    .TAPS (TAPS)
  ) u_carrier1 (
    .clk          (carrier_clock1),
    .rst_n        (lane_reset_n),
    .scan_en      (scan_en),
    .restart      (restart),
    .z_valid      (z_valid),
    .z_last       (z_last),
    .z_warmup     (z_warmup),
    .z_i          (z_i),
    .z_q          (z_q),
    .frequency    (frequency[63:32]),
    .coefficients (coefficients[32*TAPS-1:16*TAPS]),
    .enable       (carrier_en[1]),
    .field        (fields[63:32]),
    .field_valid  ()
  );

  carrier_branch #(
    .TAPS (TAPS)
  ) u_carrier2 (
    .clk          (carrier_clock2),
    .rst_n        (lane_reset_n),
    .scan_en      (scan_en),
    .restart      (restart),
    .z_valid      (z_valid),
    .z_last       (z_last),
    .z_warmup     (z_warmup),
    .z_i          (z_i),
    .z_q          (z_q),
    .frequency    (frequency[95:64]),
    .coefficients (coefficients[48*TAPS-1:32*TAPS]),
    .enable       (carrier_en[2]),
    .field        (fields[95:64]),
    .field_valid  ()
  );

  carrier_branch #(
    .TAPS (TAPS)
  ) u_carrier3 (
    .clk          (carrier_clock3),
    .rst_n        (lane_reset_n),
    .scan_en      (scan_en),
    .restart      (restart),
    .z_valid      (z_valid),
    .z_last       (z_last),
    .z_warmup     (z_warmup),
    .z_i          (z_i),
    .z_q          (z_q),
    .frequency    (frequency[127:96]),
    .coefficients (coefficients[64*TAPS-1:48*TAPS]),
    .enable       (carrier_en[3]),
    .field        (fields[127:96]),
    .field_valid  ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // WORD PORT
  lane_port u_port (
    .clk         (lane_clock),
    .rst_n       (lane_reset_n),
    .scan_en     (scan_en),
    .field_valid (field_valid),
    .fields      (fields),
    .word_ack    (word_ack),
    .word_data   (word_data),
    .word_req    (word_req),
    .word_drop   (word_drop)
  );

endmodule
