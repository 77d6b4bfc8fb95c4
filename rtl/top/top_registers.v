// Top configuration registers in ring_clk, their core_clk copies, the apply handshake and the status bits.
module top_registers (
  input  wire        ring_clk,
  input  wire        ring_rst_n,         // ring reset, released in ring_clk
  input  wire        ring_rst_n_async,   // ring reset pin, for the copy reset synchronizer
  input  wire [8:0]  ring_in,
  output wire [8:0]  ring_out,

  input  wire        core_clk,
  input  wire        core_rst_n,         // core reset, released in core_clk
  input  wire        test_mode,

  output reg         enable,
  output reg         realign,            // one cycle, at the apply
  output reg  [7:0]  playout,
  output reg  [7:0]  idle,
  output reg  [63:0] lane_delay,         // lane L at [8L+7:8L]

  input  wire        aligned,
  input  wire        overflow_event,
  input  wire [7:0]  drift_event,
  input  wire [7:0]  underflow_event
);

  localparam [7:0] PLAYOUT_DEFAULT = 8'd16;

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
    .reg_read     (),
    .reg_rdata    (reg_rdata),
    .reg_exists   (reg_exists),
    .reg_writable (reg_writable),
    .reg_busy     (apply_open)
  );

  // ADDRESS DECODE
  wire select_ctrl = reg_addr == 8'h00;
  wire select_playout = reg_addr == 8'h01;
  wire select_idle = reg_addr == 8'h02;
  wire select_apply = reg_addr == 8'h06;
  wire select_status = reg_addr == 8'h07;
  wire select_drift = reg_addr == 8'h08;
  wire select_underflow = reg_addr == 8'h09;
  wire select_delay = reg_addr[7:3] == 5'b00010;

  wire select_setting = select_ctrl || select_playout || select_idle || select_delay;

  assign reg_writable = select_setting || select_apply;
  assign reg_exists = reg_writable || select_status || select_drift || select_underflow;

  // SETTINGS
  reg  [2:0]  ctrl_setting;              // {CLEAR, REALIGN, ENABLE}
  reg  [7:0]  playout_setting;
  reg  [7:0]  idle_setting;
  reg  [63:0] delay_setting;
  wire        ack_seen;

  // REALIGN is cleared once the core has taken it, so it acts at one apply only.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ctrl_setting <= 3'b000;
    end else if (reg_write && select_ctrl) begin
      ctrl_setting <= reg_wdata[2:0];
    end else if (ack_seen) begin
      ctrl_setting[1] <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      playout_setting <= PLAYOUT_DEFAULT;
      idle_setting <= 8'd0;
    end else if (reg_write) begin
      if (select_playout) begin
        playout_setting <= reg_wdata[7:0];
      end
      if (select_idle) begin
        idle_setting <= reg_wdata[7:0];
      end
    end
  end

  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : delay_word
      always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
          delay_setting[8*lane +: 8] <= 8'd0;
        end else if (reg_write && select_delay && reg_addr[2:0] == lane) begin
          delay_setting[8*lane +: 8] <= reg_wdata[7:0];
        end
      end
    end
  endgenerate

  // APPLY REQUEST
  reg  apply_request;
  reg  apply_ack;

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (apply_ack),
    .q     (ack_seen)
  );

  assign apply_open = apply_request || ack_seen;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      apply_request <= 1'b0;
    end else if (ack_seen) begin
      apply_request <= 1'b0;
    end else if (reg_write && select_apply) begin
      apply_request <= 1'b1;
    end
  end

  // STATUS SYNCHRONIZERS
  reg        overflow_sticky;
  reg  [7:0] drift_sticky;
  reg  [7:0] underflow_sticky;
  wire       aligned_seen;
  wire       overflow_seen;
  wire [7:0] drift_seen;
  wire [7:0] underflow_seen;

  sync_2ff u_aligned_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (aligned),
    .q     (aligned_seen)
  );

  sync_2ff u_overflow_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (overflow_sticky),
    .q     (overflow_seen)
  );

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lane_status
      sync_2ff u_drift_sync (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (drift_sticky[lane]),
        .q     (drift_seen[lane])
      );

      sync_2ff u_underflow_sync (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (underflow_sticky[lane]),
        .q     (underflow_seen[lane])
      );
    end
  endgenerate

  // READ BACK
  wire [7:0] delay_value = delay_setting[8*reg_addr[2:0] +: 8];

  assign reg_rdata = ({16{select_ctrl}} & {13'd0, ctrl_setting})
                   | ({16{select_playout}} & {8'd0, playout_setting})
                   | ({16{select_idle}} & {8'd0, idle_setting})
                   | ({16{select_apply}} & {15'd0, apply_open})
                   | ({16{select_status}} & {13'd0, overflow_seen, aligned_seen, apply_open})
                   | ({16{select_drift}} & {8'd0, drift_seen})
                   | ({16{select_underflow}} & {8'd0, underflow_seen})
                   | ({16{select_delay}} & {8'd0, delay_value});

  // COPY RESET
  // The copies keep their values through a core reset, so streaming resumes at the next frame. A ring
  // reset returns them to their defaults as well, so that read-back matches what runs.
  wire ring_rst_core_n;

  reset_sync u_copy_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (ring_rst_n_async),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_core_n)
  );

  wire copy_rst_n = ring_rst_core_n;

  // APPLY ACKNOWLEDGE
  // The copies sample the settings directly, because no setting can change while the request is high.
  wire request_seen;

  sync_2ff u_apply_sync (
    .clk   (core_clk),
    .rst_n (copy_rst_n),
    .d     (apply_request),
    .q     (request_seen)
  );

  wire take = request_seen && !apply_ack;

  always @(posedge core_clk) begin
    if (!copy_rst_n) begin
      apply_ack <= 1'b0;
    end else begin
      apply_ack <= request_seen;
    end
  end

  // CORE COPIES
  always @(posedge core_clk) begin
    if (!copy_rst_n) begin
      enable <= 1'b0;
      realign <= 1'b0;
      playout <= PLAYOUT_DEFAULT;
      idle <= 8'd0;
      lane_delay <= 64'd0;
    end else begin
      realign <= take && ctrl_setting[1];
      if (take) begin
        enable <= ctrl_setting[0];
        playout <= playout_setting;
        idle <= idle_setting;
        lane_delay <= delay_setting;
      end
    end
  end

  // STICKY STATUS
  // An event in the cycle of a clearing apply is kept.
  wire clear = take && ctrl_setting[2];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_sticky <= 1'b0;
      drift_sticky <= 8'd0;
      underflow_sticky <= 8'd0;
    end else begin
      overflow_sticky <= (overflow_sticky && !clear) || overflow_event;
      drift_sticky <= (drift_sticky & {8{!clear}}) | drift_event;
      underflow_sticky <= (underflow_sticky & {8{!clear}}) | underflow_event;
    end
  end

endmodule
