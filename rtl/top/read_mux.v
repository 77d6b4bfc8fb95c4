// Read data tree from the eight SRAM columns to the output register, in pair, quad and final levels.
module read_mux (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          path_enable,
  input  wire [1023:0] rdata,          // lane L at [128L+127:128L]
  input  wire          data_valid,
  input  wire [2:0]    data_lane,
  input  wire          data_zero,
  output reg           quad_valid,
  output reg  [2:0]    quad_lane,
  output wire [127:0]  quad_word,
  input  wire          final_load,
  input  wire          final_from_fifo,
  input  wire [127:0]  fifo_head,
  output reg  [127:0]  bb_data
);

  wire data_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (path_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // TAGS
  reg       pair_valid;
  reg [2:0] pair_lane;

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      pair_valid <= data_valid;
      quad_valid <= pair_valid;
    end
  end

  always @(posedge clk) begin
    pair_lane <= data_lane;
    quad_lane <= pair_lane;
  end

  // PAIR LEVEL
  // A skipped or underflowing read is replaced by zeros here, since its SRAM output is not defined.
  wire [511:0] pair_word;

  genvar pair;

  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : pair_level
      reg  [127:0] word;
      wire [127:0] even_word = rdata[256*pair +: 128];
      wire [127:0] odd_word = rdata[256*pair+128 +: 128];

      always @(posedge data_clk) begin
        if (data_valid && data_lane[2:1] == pair) begin
          if (data_zero) begin
            word <= 128'd0;
          end else if (data_lane[0]) begin
            word <= odd_word;
          end else begin
            word <= even_word;
          end
        end
      end

      assign pair_word[128*pair +: 128] = word;
    end
  endgenerate

  // QUAD LEVEL
  reg [127:0] quad_low;
  reg [127:0] quad_high;

  always @(posedge data_clk) begin
    if (pair_valid && !pair_lane[2]) begin
      quad_low <= pair_lane[1] ? pair_word[255:128] : pair_word[127:0];
    end
  end

  always @(posedge data_clk) begin
    if (pair_valid && pair_lane[2]) begin
      quad_high <= pair_lane[1] ? pair_word[511:384] : pair_word[383:256];
    end
  end

  assign quad_word = quad_lane[2] ? quad_high : quad_low;

  // FINAL LEVEL
  always @(posedge data_clk) begin
    if (final_load) begin
      bb_data <= final_from_fifo ? fifo_head : quad_word;
    end
  end

endmodule
