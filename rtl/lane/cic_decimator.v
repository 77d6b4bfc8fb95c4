// Fourth-order CIC by 10 with integrators and combs at the lane rate.
module cic_decimator (
  input  wire        clk,
  input  wire        rst_n,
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
      // Delay lines and comb registers have no reset: the warm-up outputs are forced to zero
      // until all four lines hold samples from after the restart.
      reg  [249:0] delay1;
      reg  [249:0] delay2;
      reg  [249:0] delay3;
      reg  [249:0] delay4;
      reg  [24:0]  comb1;
      reg  [24:0]  comb2;
      reg  [24:0]  comb3;
      reg  [15:0]  rounded;
      wire [15:0]  rounded_next;
      wire [8:0]   unused_fraction;

      // Rounding: (y + 512) >>> 10 is (y/2 + 256) >>> 9.
      assign {rounded_next, unused_fraction} = comb3 - delay4[249:225] + 25'd256;

      always @(posedge clk) begin
        delay1  <= {delay1[224:0], integrator4};
        comb1   <= integrator4 - delay1[249:225];
        delay2  <= {delay2[224:0], comb1};
        comb2   <= comb1 - delay2[249:225];
        delay3  <= {delay3[224:0], comb2};
        comb3   <= comb2 - delay3[249:225];
        delay4  <= {delay4[224:0], comb3};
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
