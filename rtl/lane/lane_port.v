// Lane word port: holds the four carrier fields for the top under a four-phase request and acknowledge.
module lane_port (
  input  wire         clk,          // ungated lane clock
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         field_valid,
  input  wire [127:0] fields,       // carrier c at [32c+31:32c]
  input  wire         word_ack,     // from the top, asynchronous
  output reg  [127:0] word_data,
  output reg          word_req,
  output reg          word_drop
);

  // ACKNOWLEDGE
  wire ack_synced;
  reg  ack_seen;

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (word_ack),
    .q     (ack_synced)
  );

  // Registered once more because it reaches the enable of the word clock gate, and the kit's cell models
  // switch in zero time, which would race the gate latch in simulation.
  always @(posedge clk) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_synced;
    end
  end

  // HANDSHAKE
  // The request rises one cycle after the word register loads, so the word is settled before the top can see it.
  reg  word_loaded;
  wire handshake_open = word_loaded || word_req || ack_seen;
  wire take_word = field_valid && !handshake_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_loaded <= 1'b0;
    end else begin
      word_loaded <= take_word;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      word_req <= 1'b0;
    end else if (word_loaded) begin
      word_req <= 1'b1;
    end else if (ack_seen) begin
      word_req <= 1'b0;
    end
  end

  // WORD REGISTER
  // No reset: a lane reset under an open capture must not change the word that the top is taking.
  // The register has its own clock gate, so it is clocked once a word and not at all in idle.
  wire word_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take_word),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always @(posedge word_clock) begin
    word_data <= fields;
  end

  // DROP
  always @(posedge clk) begin
    if (!rst_n) begin
      word_drop <= 1'b0;
    end else begin
      word_drop <= field_valid && handshake_open;
    end
  end

endmodule
