// Input capture, four-word history and the 16-way window shifter.
module lane_capture (
  input  wire        clk,
  input  wire        clk_front,
  input  wire        rst_n,
  input  wire [15:0] lane_data,
  input  wire [15:0] phase_select,
  input  wire [1:0]  phase_tag,
  output reg  [45:0] window,
  output reg  [1:0]  window_rotation,
  output reg  [1:0]  window_tag
);

  // CAPTURE AND HISTORY
  // These run on the ungated clock and have no reset: the history must be current at a restart,
  // and after a lane reset it holds the words driven during reset.
  reg  [15:0] capture_word;  // scheduled late clock
  reg  [15:0] history0;      // newest word
  reg  [15:0] history1;
  reg  [15:0] history2;
  reg  [15:0] history3;

  always @(posedge clk) begin
    capture_word <= lane_data;
    history0     <= capture_word;
    history1     <= history0;
    history2     <= history1;
    history3     <= history2;
  end

  // SHIFTER
  // Bit 0 of the span is the oldest bit; bits 61 to 63 of the history are never selected.
  // Window bits 0-11, 12-23, 24-34 and 35-45 each take their own select copy.
  wire [60:0] span;
  wire [45:0] window_next;

  assign span = {history0[12:0], history1, history2, history3};

  genvar position;
  generate
    for (position = 0; position < 46; position = position + 1) begin : shifter
      localparam integer COPY = (position < 12) ? 0 : ((position < 24) ? 1 : ((position < 35) ? 2 : 3));
      wire [15:0] choices = span[position +: 16];
      assign window_next[position] = choices[phase_select[4 * COPY +: 4]];
    end
  endgenerate

  always @(posedge clk_front) begin
    window          <= window_next;
    window_rotation <= phase_select[1:0];
  end

  always @(posedge clk_front) begin
    if (!rst_n) begin
      window_tag <= 2'd0;
    end else begin
      window_tag <= phase_tag;
    end
  end

endmodule
