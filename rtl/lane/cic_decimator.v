// Fourth-order CIC by 10 with integrators and combs at the lane rate.
module cic_decimator (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        line_rst_n,
  input  wire        scan_en,
  input  wire [11:0] half_i,
  input  wire [11:0] half_q,
  input  wire [1:0]  half_tag,
  output wire [15:0] x_i,
  output wire [15:0] x_q,
  output wire [1:0]  lead_tag  // tag of the sample two after the one on x
);

  // The first-stage output is always even, so every register holds half the value
  // modulo 2^25, which is the 26-bit arithmetic without its constant zero bit.
  wire [23:0] samples;
  wire [31:0] outputs;

  assign samples = {half_q, half_i};

  // DELAY LINES
  // The eight comb delays of ten samples share one ring of ten entries. Each cycle writes only
  // the entry under the one-hot pointer, behind its own clock gate, and the combs read the
  // value that entry held, written ten cycles before. The pointer resets with the lane alone,
  // so that a restart leaves the ring in step with the samples, as a shift register would.
  wire [199:0] newest;
  reg  [9:0]   pointer;
  wire [199:0] entries [0:9];
  reg  [199:0] oldest;

  always @(posedge clk) begin
    if (!line_rst_n) begin
      pointer <= 10'd1;
    end else begin
      pointer <= {pointer[8:0], pointer[9]};
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < 10; entry = entry + 1) begin : ring
      wire        entry_clock;
      reg [199:0] stored;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (pointer[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        stored <= newest;
      end

      assign entries[entry] = stored;
    end
  endgenerate

  integer index;

  always @(*) begin
    oldest = 200'd0;
    for (index = 0; index < 10; index = index + 1) begin
      oldest = oldest | (entries[index] & {200{pointer[index]}});
    end
  end

  genvar rail;
  generate
    for (rail = 0; rail < 2; rail = rail + 1) begin : rails
      wire [11:0] half_sample;
      reg  [24:0] integrator1;
      reg  [24:0] integrator2;
      reg  [24:0] integrator3;
      reg  [24:0] integrator4;

      assign half_sample = samples[12 * rail +: 12];

      // INTEGRATORS
      always @(posedge clk) begin
        if (!rst_n) begin
          integrator1 <= 25'd0;
          integrator2 <= 25'd0;
          integrator3 <= 25'd0;
          integrator4 <= 25'd0;
        end else begin
          integrator1 <= integrator1 + {{13{half_sample[11]}}, half_sample};
          integrator2 <= integrator2 + integrator1;
          integrator3 <= integrator3 + integrator2;
          integrator4 <= integrator4 + integrator3;
        end
      end

      // COMBS
      // The comb registers have no reset: the warm-up outputs are forced to zero until all four
      // delay lines hold samples from after the restart.
      reg  [24:0] comb1;
      reg  [24:0] comb2;
      reg  [24:0] comb3;
      reg  [15:0] rounded;
      wire [15:0] rounded_next;
      wire [8:0]  unused_fraction;
      wire [24:0] oldest1;
      wire [24:0] oldest2;
      wire [24:0] oldest3;
      wire [24:0] oldest4;

      assign oldest1 = oldest[100 * rail +: 25];
      assign oldest2 = oldest[100 * rail + 25 +: 25];
      assign oldest3 = oldest[100 * rail + 50 +: 25];
      assign oldest4 = oldest[100 * rail + 75 +: 25];
      assign newest[100 * rail +: 100] = {comb3, comb2, comb1, integrator4};

      // Rounding: (y + 512) >>> 10 is (y/2 + 256) >>> 9.
      assign {rounded_next, unused_fraction} = comb3 - oldest4 + 25'd256;

      always @(posedge clk) begin
        comb1   <= integrator4 - oldest1;
        comb2   <= comb1 - oldest2;
        comb3   <= comb2 - oldest3;
        rounded <= rounded_next;
      end

      assign outputs[16 * rail +: 16] = rounded;
    end
  endgenerate

  assign x_i = outputs[15:0];
  assign x_q = outputs[31:16];

  // TAGS
  reg  [11:0] tag_line;

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_line <= 12'd0;
    end else begin
      tag_line <= {tag_line[9:0], half_tag};
    end
  end

  assign lead_tag = tag_line[11:10];

endmodule
