// Core-side end of one lane's word handshake: synchronizers, hold-off and the capture register.
module lane_receiver (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         lane_rst_n,   // lane reset pin, asynchronous to clk
  input  wire         word_req,
  input  wire [127:0] word_data,
  output reg          word_ack,
  output reg  [127:0] word,
  output reg          word_valid,   // one cycle, with the new word
  output wire         hold_off
);

  // SYNCHRONIZERS
  wire request_seen;
  wire lane_up;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (word_req),
    .q     (request_seen)
  );

  // The lane takes a reset pulse of any width, and a pulse between two clk edges would slip
  // past the synchronizer. The catch flop is set by the reset at once and cleared by the first
  // clk edge after the release, so the synchronizer sees every pulse. The hold-off still passes
  // two ordinary flops, so that the capture enable never changes inside a setup window.
  wire reset_caught_n;

  (* keep *)
  DFFASRHQNx1_ASAP7_75t_R u_hold_catch (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (lane_rst_n),
    .QN     (reset_caught_n)
  );

  sync_2ff u_hold_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_caught_n),
    .q     (lane_up)
  );

  assign hold_off = !lane_up;

  // HANDSHAKE
  reg  request_last;
  wire capture = request_seen && !request_last && lane_up;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_last <= 1'b0;
      word_valid <= 1'b0;
      word_ack <= 1'b0;
    end else begin
      request_last <= request_seen;
      word_valid <= capture;
      if (!lane_up) begin
        word_ack <= 1'b0;
      end else if (capture) begin
        word_ack <= 1'b1;
      end else if (!request_seen) begin
        word_ack <= 1'b0;
      end
    end
  end

  // CAPTURE
  // No reset: the word is only used with word_valid.
  always @(posedge clk) begin
    if (capture) begin
      word <= word_data;
    end
  end

endmodule
