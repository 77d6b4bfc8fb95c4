// Lane configuration registers in ring_clk, their lane_clk shadows and the apply handshake between the two.
module lane_registers #(
  parameter TAPS = 16
) (
  input  wire                 ring_clk,
  input  wire                 ring_rst_n,         // ring reset, released in ring_clk
  input  wire                 ring_rst_n_async,   // ring reset pin, for the shadow reset synchronizer
  input  wire [8:0]           ring_in,
  output wire [8:0]           ring_out,

  input  wire                 lane_clk,           // ungated
  input  wire                 lane_rst_n,         // lane reset, released in lane_clk
  input  wire                 test_mode,
  input  wire                 scan_en,
  input  wire                 load_front,
  input  wire                 load_back,
  input  wire                 word_drop,

  output reg                  idle,
  output reg                  tl_enable,
  output reg  [3:0]           dc_shift,
  output reg  [4:0]           kp_shift,
  output reg  [4:0]           ki_shift,
  output reg  [18:0]          tl_step,
  output reg  [127:0]         frequency,          // carrier c at [32c+31:32c]
  output reg  [3:0]           carrier_en,
  output reg  [64*TAPS-1:0]   coefficients        // carrier c, tap t at [16(c*TAPS+t)+15:16(c*TAPS+t)]
);

  localparam [3:0] DC_SHIFT_DEFAULT = 4'd10;
  localparam [4:0] KP_SHIFT_DEFAULT = 5'd8;
  localparam [4:0] KI_SHIFT_DEFAULT = 5'd13;
  localparam [31:0] TAPS_WORD = TAPS;
  localparam [7:0] TAPS_INFO = TAPS_WORD[7:0];

  // RING NODE
  wire [7:0]  reg_addr;
  wire [15:0] reg_wdata;
  wire        reg_write;
  wire [15:0] reg_rdata;
  wire        reg_exists;
  wire        reg_writable;
  wire        apply_open;

  ring_node u_node (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_write    (reg_write),
    /* verilator lint_off PINCONNECTEMPTY */
    .reg_read     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .reg_rdata    (reg_rdata),
    .reg_exists   (reg_exists),
    .reg_writable (reg_writable),
    .reg_busy     (apply_open)
  );

  // ADDRESS DECODE
  wire       select_ctrl = reg_addr == 8'h00;
  wire       select_dc_shift = reg_addr == 8'h01;
  wire       select_tl_gain = reg_addr == 8'h02;
  wire       select_step_low = reg_addr == 8'h03;
  wire       select_step_high = reg_addr == 8'h04;
  wire       select_carrier_en = reg_addr == 8'h05;
  wire       select_apply = reg_addr == 8'h06;
  wire       select_status = reg_addr == 8'h07;
  wire       select_info = reg_addr == 8'h08;
  wire       select_frequency = reg_addr[7:3] == 5'b00010;
  wire       select_coefficient = (reg_addr[7] != reg_addr[6]) && ({3'b000, reg_addr[4:0]} < TAPS_INFO);
  wire [1:0] coefficient_carrier = {reg_addr[7], reg_addr[5]};
  wire [4:0] coefficient_tap = reg_addr[4:0];

  wire select_setting = select_ctrl || select_dc_shift || select_tl_gain || select_step_low || select_step_high
                        || select_carrier_en || select_frequency || select_coefficient;

  assign reg_writable = select_setting || select_apply;
  assign reg_exists = reg_writable || select_status || select_info;

  // SETTINGS
  reg [1:0]          ctrl_setting;
  reg [3:0]          dc_shift_setting;
  reg [9:0]          tl_gain_setting;
  reg [18:0]         tl_step_setting;
  reg [3:0]          carrier_en_setting;
  wire [127:0]       frequency_setting;
  wire [64*TAPS-1:0] coefficient_setting;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ctrl_setting <= 2'b00;
      dc_shift_setting <= DC_SHIFT_DEFAULT;
      tl_gain_setting <= {KI_SHIFT_DEFAULT, KP_SHIFT_DEFAULT};
      tl_step_setting <= 19'd0;
      carrier_en_setting <= 4'b0000;
    end else if (reg_write) begin
      if (select_ctrl) begin
        ctrl_setting <= reg_wdata[1:0];
      end
      if (select_dc_shift) begin
        dc_shift_setting <= reg_wdata[3:0];
      end
      if (select_tl_gain) begin
        tl_gain_setting <= reg_wdata[9:0];
      end
      if (select_step_low) begin
        tl_step_setting[15:0] <= reg_wdata;
      end
      if (select_step_high) begin
        tl_step_setting[18:16] <= reg_wdata[2:0];
      end
      if (select_carrier_en) begin
        carrier_en_setting <= reg_wdata[3:0];
      end
    end
  end

  // WIDE SETTINGS
  // Each 16-bit frequency and coefficient register has its own clock gate and takes one shared data bus,
  // so that these registers need no hold multiplexer. The gates open in reset to load the zeros.
  // They follow a registered copy of the reset, so that the edge that releases the reset still loads zeros.
  reg ring_reset_held;

  always @(posedge ring_clk) begin
    ring_reset_held <= !ring_rst_n;
  end

  wire [15:0] write_value = reg_wdata & {16{!ring_reset_held}};

  genvar word;

  generate
    for (word = 0; word < 8; word = word + 1) begin : frequency_half
      localparam [2:0] HALF = word;
      wire       half_clock;
      wire       half_write = reg_write && select_frequency && reg_addr[2:0] == HALF;
      reg [15:0] stored;

      clock_gate u_gate (
        .clk         (ring_clk),
        .enable      (half_write || ring_reset_held),
        .test_enable (scan_en),
        .gated_clk   (half_clock)
      );

      always @(posedge half_clock) begin
        stored <= write_value;
      end

      assign frequency_setting[16*word +: 16] = stored;
    end

    for (word = 0; word < 4*TAPS; word = word + 1) begin : coefficient_word
      localparam [31:0] CARRIER_INDEX = word / TAPS;
      localparam [31:0] TAP_INDEX = word % TAPS;
      localparam [1:0] CARRIER = CARRIER_INDEX[1:0];
      localparam [4:0] TAP = TAP_INDEX[4:0];
      wire       word_clock;
      wire       word_write = reg_write && select_coefficient && coefficient_carrier == CARRIER && coefficient_tap == TAP;
      reg [15:0] stored;

      clock_gate u_gate (
        .clk         (ring_clk),
        .enable      (word_write || ring_reset_held),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always @(posedge word_clock) begin
        stored <= write_value;
      end

      assign coefficient_setting[16*word +: 16] = stored;
    end
  endgenerate

  // APPLY REQUEST
  reg  apply_request;
  wire ack_synced;
  reg  ack_seen;
  wire loaded_seen;
  wire reload_seen;
  wire drop_seen;
  reg  apply_ack;
  reg  loaded;
  reg  reload_request;
  reg  drop_sticky;

  // The synchronizers have no reset of their own. A cleared loaded stage would read as a lane that has
  // lost its settings and open a needless reload; the control outputs are reset one register later.
  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (apply_ack),
    .q     (ack_synced)
  );

  // Synchronizer outputs are registered once more before they reach a clock-gate enable (here through
  // reg_busy), because the kit's cell models switch in zero time and would race the gate latch in simulation.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_synced;
    end
  end

  sync_2ff u_loaded_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (loaded),
    .q     (loaded_seen)
  );

  sync_2ff u_reload_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (reload_request),
    .q     (reload_seen)
  );

  sync_2ff u_drop_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (drop_sticky),
    .q     (drop_seen)
  );

  assign apply_open = apply_request || ack_seen;

  // A lane that has left reset asks for a reload through the same request. None is asked for
  // while the lane is held in reset, so its settings can be written then.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      apply_request <= 1'b0;
    end else if (ack_seen) begin
      apply_request <= 1'b0;
    end else if (reg_write && select_apply) begin
      apply_request <= 1'b1;
    end else if (reload_seen && !apply_open) begin
      apply_request <= 1'b1;
    end
  end

  // READ BACK
  wire [15:0] frequency_value = frequency_setting[16*reg_addr[2:0] +: 16];
  // The row is padded to 32 taps, so that no address can select past the end.
  wire [16*TAPS-1:0] coefficient_row = coefficient_setting[16*TAPS*coefficient_carrier +: 16*TAPS];
  wire [511:0] coefficient_row_padded = {{(16*(32-TAPS)){1'b0}}, coefficient_row};
  wire [15:0] coefficient_value = coefficient_row_padded[16*coefficient_tap +: 16];

  assign reg_rdata = ({16{select_ctrl}} & {14'd0, ctrl_setting})
                   | ({16{select_dc_shift}} & {12'd0, dc_shift_setting})
                   | ({16{select_tl_gain}} & {6'd0, tl_gain_setting})
                   | ({16{select_step_low}} & tl_step_setting[15:0])
                   | ({16{select_step_high}} & {13'd0, tl_step_setting[18:16]})
                   | ({16{select_carrier_en}} & {12'd0, carrier_en_setting})
                   | ({16{select_apply}} & {15'd0, apply_open})
                   | ({16{select_status}} & {13'd0, drop_seen, loaded_seen, apply_open})
                   | ({16{select_info}} & {8'd0, TAPS_INFO})
                   | ({16{select_frequency}} & frequency_value)
                   | ({16{select_coefficient}} & coefficient_value);

  // SHADOW RESET
  wire ring_rst_lane_n;

  reset_sync u_shadow_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (ring_rst_n_async),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_lane_n)
  );

  wire shadow_rst_n = lane_rst_n && ring_rst_lane_n;

  // APPLY ACKNOWLEDGE
  // The shadows sample the settings directly, because no setting can change while the request is high.
  wire request_synced;
  reg  request_seen;
  reg  back_pending;

  sync_2ff u_apply_sync (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (apply_request),
    .q     (request_synced)
  );

  always @(posedge lane_clk) begin
    if (!shadow_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
    end
  end

  wire take_front = load_front && request_seen && !apply_ack && !back_pending;
  wire take_back = load_back && (back_pending || take_front);

  always @(posedge lane_clk) begin
    if (!shadow_rst_n) begin
      back_pending <= 1'b0;
      apply_ack <= 1'b0;
    end else begin
      if (take_back) begin
        back_pending <= 1'b0;
      end else if (take_front) begin
        back_pending <= 1'b1;
      end
      if (take_back) begin
        apply_ack <= 1'b1;
      end else if (!request_seen) begin
        apply_ack <= 1'b0;
      end
    end
  end

  // LANE STATUS
  always @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      loaded <= 1'b0;
    end else if (take_back) begin
      loaded <= 1'b1;
    end
  end

  always @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      reload_request <= 1'b0;
    end else if (take_back) begin
      reload_request <= 1'b0;
    end else if (!loaded) begin
      reload_request <= 1'b1;
    end
  end

  // A drop in the cycle of the load is kept, since it belongs to the new settings.
  always @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      drop_sticky <= 1'b0;
    end else if (word_drop) begin
      drop_sticky <= 1'b1;
    end else if (take_back) begin
      drop_sticky <= 1'b0;
    end
  end

  // SHADOWS
  // Two clock gates load the shadows, one for each step of the apply, and open in reset.
  // As on the ring side, a registered copy of the reset drives both the gates and the defaults.
  reg  shadow_reset_held;
  wire front_clock;
  wire back_clock;

  always @(posedge lane_clk) begin
    shadow_reset_held <= !shadow_rst_n;
  end

  clock_gate u_front_gate (
    .clk         (lane_clk),
    .enable      (take_front || shadow_reset_held),
    .test_enable (scan_en),
    .gated_clk   (front_clock)
  );

  clock_gate u_back_gate (
    .clk         (lane_clk),
    .enable      (take_back || shadow_reset_held),
    .test_enable (scan_en),
    .gated_clk   (back_clock)
  );

  always @(posedge front_clock) begin
    if (shadow_reset_held) begin
      idle <= 1'b0;
      tl_enable <= 1'b0;
      dc_shift <= DC_SHIFT_DEFAULT;
      kp_shift <= KP_SHIFT_DEFAULT;
      ki_shift <= KI_SHIFT_DEFAULT;
      tl_step <= 19'd0;
      frequency <= 128'd0;
    end else begin
      idle <= ctrl_setting[0];
      tl_enable <= ctrl_setting[1];
      dc_shift <= dc_shift_setting;
      kp_shift <= tl_gain_setting[4:0];
      ki_shift <= tl_gain_setting[9:5];
      tl_step <= tl_step_setting;
      frequency <= frequency_setting;
    end
  end

  always @(posedge back_clock) begin
    if (shadow_reset_held) begin
      carrier_en <= 4'b0000;
      coefficients <= {64*TAPS{1'b0}};
    end else begin
      carrier_en <= carrier_en_setting;
      coefficients <= coefficient_setting;
    end
  end

endmodule
