// Lane front end: capture, first stage, CIC, DC and timing loops, and the sequencer.
module lane_frontend (
  input  wire        clk,
  input  wire        clk_front,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [15:0] lane_data,
  input  wire [3:0]  dc_shift,
  input  wire        tl_enable,
  input  wire [18:0] tl_step,
  input  wire [4:0]  kp_shift,
  input  wire [4:0]  ki_shift,
  input  wire        idle,
  output wire        front_enable,
  output wire        carrier_enable,
  output wire        load_front,
  output wire        load_back,
  output wire        restart,
  output wire        z_valid,
  output wire [15:0] z_i,
  output wire [15:0] z_q,
  output wire        z_last,
  output wire        z_warmup
);

  wire        front_rst_n;
  wire [15:0] phase_select;
  wire [1:0]  phase_tag;
  wire [45:0] window;
  wire [1:0]  window_rotation;
  wire [1:0]  window_tag;
  wire [11:0] half_i;
  wire [11:0] half_q;
  wire [1:0]  half_tag;
  wire [15:0] x_i;
  wire [15:0] x_q;
  wire [1:0]  lead_tag;
  wire        strobe;
  wire        strobe_warm;
  wire        strobe_last;
  wire        strobe_warmup;
  wire        strobe_detect;
  wire        z_detect;

  // The datapath state returns to its reset values on a lane reset and on every restart.
  assign front_rst_n = rst_n & ~restart;

  lane_capture u_capture (
    .clk             (clk),
    .clk_front       (clk_front),
    .rst_n           (front_rst_n),
    .lane_data       (lane_data),
    .phase_select    (phase_select),
    .phase_tag       (phase_tag),
    .window          (window),
    .window_rotation (window_rotation),
    .window_tag      (window_tag)
  );

  sinc3_decimator u_sinc3 (
    .clk             (clk_front),
    .rst_n           (front_rst_n),
    .window          (window),
    .window_rotation (window_rotation),
    .window_tag      (window_tag),
    .half_i          (half_i),
    .half_q          (half_q),
    .half_tag        (half_tag)
  );

  cic_decimator u_cic (
    .clk        (clk_front),
    .rst_n      (front_rst_n),
    .line_rst_n (rst_n),
    .scan_en    (scan_en),
    .half_i     (half_i),
    .half_q     (half_q),
    .half_tag   (half_tag),
    .x_i        (x_i),
    .x_q        (x_q),
    .lead_tag   (lead_tag)
  );

  dc_offset_loop u_dc_loop (
    .clk           (clk_front),
    .rst_n         (front_rst_n),
    .scan_en       (scan_en),
    .x_i           (x_i),
    .x_q           (x_q),
    .strobe        (strobe),
    .strobe_warm   (strobe_warm),
    .strobe_last   (strobe_last),
    .strobe_warmup (strobe_warmup),
    .strobe_detect (strobe_detect),
    .dc_shift      (dc_shift),
    .z_valid       (z_valid),
    .z_last        (z_last),
    .z_warmup      (z_warmup),
    .z_detect      (z_detect),
    .z_i           (z_i),
    .z_q           (z_q)
  );

  timing_loop u_timing_loop (
    .clk          (clk_front),
    .rst_n        (front_rst_n),
    .scan_en      (scan_en),
    .z_valid      (z_valid),
    .z_detect     (z_detect),
    .z_i          (z_i),
    .z_q          (z_q),
    .tl_enable    (tl_enable),
    .tl_step      (tl_step),
    .kp_shift     (kp_shift),
    .ki_shift     (ki_shift),
    .phase_select (phase_select),
    .phase_tag    (phase_tag)
  );

  lane_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .idle           (idle),
    .lead_tag       (lead_tag),
    .strobe         (strobe),
    .strobe_warm    (strobe_warm),
    .strobe_last    (strobe_last),
    .strobe_warmup  (strobe_warmup),
    .strobe_detect  (strobe_detect),
    .front_enable   (front_enable),
    .carrier_enable (carrier_enable),
    .load_front     (load_front),
    .load_back      (load_back),
    .restart        (restart)
  );

endmodule
