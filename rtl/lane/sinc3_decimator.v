// Quarter-rate I/Q split and polyphase sinc^3 decimator by 16 on the one-bit window.
module sinc3_decimator (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [45:0] window,
  input  wire [1:0]  window_rotation,
  input  wire [1:0]  window_tag,
  output reg  [11:0] half_i,  // first-stage output s / 2, which is exact because s is even
  output reg  [11:0] half_q,
  output reg  [1:0]  half_tag
);

  // PARTIAL SUMS
  // The taps of (1 + z + ... + z^15)^3 fall into four bit classes (tap index mod 4), each with the
  // weight sum 1024. With x = 2b - 1 a rail is then 2 * (B_plus - B_minus), where B_c sums the
  // weights of the one-bits of class c. Each class is cut into three groups of up to four taps,
  // and a group whose weights share a factor of 2 or 4 is stored without it.
  reg  [7:0] partial0a;
  reg  [8:0] partial0b;  // weights / 2
  reg  [7:0] partial0c;
  reg  [7:0] partial1a;
  reg  [8:0] partial1b;  // weights / 2
  reg  [7:0] partial1c;
  reg  [6:0] partial2a;  // weights / 2
  reg  [7:0] partial2b;  // weights / 4
  reg  [5:0] partial2c;  // weights / 2
  reg  [7:0] partial3a;  // weights / 2
  reg  [7:0] partial3b;  // weights / 4
  reg  [5:0] partial3c;  // weights / 2

  always @(posedge clk) begin
    partial0a <= ({8{window[0]}} & 8'd1) + ({8{window[4]}} & 8'd15) + ({8{window[8]}} & 8'd45) + ({8{window[12]}} & 8'd91);
    partial0b <= ({9{window[16]}} & 9'd75) + ({9{window[20]}} & 9'd93) + ({9{window[24]}} & 9'd95) + ({9{window[28]}} & 9'd81);
    partial0c <= ({8{window[32]}} & 8'd105) + ({8{window[36]}} & 8'd55) + ({8{window[40]}} & 8'd21) + ({8{window[44]}} & 8'd3);
    partial1a <= ({8{window[1]}} & 8'd3) + ({8{window[5]}} & 8'd21) + ({8{window[9]}} & 8'd55) + ({8{window[13]}} & 8'd105);
    partial1b <= ({9{window[17]}} & 9'd81) + ({9{window[21]}} & 9'd95) + ({9{window[25]}} & 9'd93) + ({9{window[29]}} & 9'd75);
    partial1c <= ({8{window[33]}} & 8'd91) + ({8{window[37]}} & 8'd45) + ({8{window[41]}} & 8'd15) + ({8{window[45]}} & 8'd1);
    partial2a <= ({7{window[2]}} & 7'd3) + ({7{window[6]}} & 7'd14) + ({7{window[10]}} & 7'd33) + ({7{window[14]}} & 7'd60);
    partial2b <= ({8{window[18]}} & 8'd43) + ({8{window[22]}} & 8'd48) + ({8{window[26]}} & 8'd45) + ({8{window[30]}} & 8'd34);
    partial2c <= ({6{window[34]}} & 6'd39) + ({6{window[38]}} & 6'd18) + ({6{window[42]}} & 6'd5);
    partial3a <= ({8{window[3]}} & 8'd5) + ({8{window[7]}} & 8'd18) + ({8{window[11]}} & 8'd39) + ({8{window[15]}} & 8'd68);
    partial3b <= ({8{window[19]}} & 8'd45) + ({8{window[23]}} & 8'd48) + ({8{window[27]}} & 8'd43) + ({8{window[31]}} & 8'd30);
    partial3c <= ({6{window[35]}} & 6'd33) + ({6{window[39]}} & 6'd14) + ({6{window[43]}} & 6'd3);
  end

  reg  [1:0]  partial_rotation;

  always @(posedge clk) begin
    partial_rotation <= window_rotation;
  end

  // CLASS SUMS
  // Classes 2 and 3 have even weights only, so half their sums is kept.
  reg  [10:0] class_sum0;
  reg  [10:0] class_sum1;
  reg  [9:0]  class_half2;
  reg  [9:0]  class_half3;
  reg  [1:0]  class_rotation;

  always @(posedge clk) begin
    class_sum0     <= {3'd0, partial0a} + {1'b0, partial0b, 1'b0} + {3'd0, partial0c};
    class_sum1     <= {3'd0, partial1a} + {1'b0, partial1b, 1'b0} + {3'd0, partial1c};
    class_half2    <= {3'd0, partial2a} + {1'b0, partial2b, 1'b0} + {4'd0, partial2c};
    class_half3    <= {2'd0, partial3a} + {1'b0, partial3b, 1'b0} + {4'd0, partial3c};
    class_rotation <= partial_rotation;
  end

  // ROTATION
  // The window offset p advances the absolute bit index, so the split sequences are taken
  // p mod 4 classes later: (I, Q) becomes (-Q, I), (-I, -Q) or (Q, -I).
  wire [10:0] class_sum2;
  wire [10:0] class_sum3;
  reg  [10:0] plus_i;
  reg  [10:0] minus_i;
  reg  [10:0] plus_q;
  reg  [10:0] minus_q;
  wire [11:0] difference_i;
  wire [11:0] difference_q;

  assign class_sum2 = {class_half2, 1'b0};
  assign class_sum3 = {class_half3, 1'b0};

  always @(*) begin
    case (class_rotation)
      2'd0: begin
        plus_i  = class_sum0;
        minus_i = class_sum2;
        plus_q  = class_sum1;
        minus_q = class_sum3;
      end
      2'd1: begin
        plus_i  = class_sum3;
        minus_i = class_sum1;
        plus_q  = class_sum0;
        minus_q = class_sum2;
      end
      2'd2: begin
        plus_i  = class_sum2;
        minus_i = class_sum0;
        plus_q  = class_sum3;
        minus_q = class_sum1;
      end
      default: begin
        plus_i  = class_sum1;
        minus_i = class_sum3;
        plus_q  = class_sum2;
        minus_q = class_sum0;
      end
    endcase
  end

  assign difference_i = {1'b0, plus_i} - {1'b0, minus_i};
  assign difference_q = {1'b0, plus_q} - {1'b0, minus_q};

  always @(posedge clk) begin
    half_i <= difference_i;
    half_q <= difference_q;
  end

  // TAGS
  reg  [1:0]  partial_tag;
  reg  [1:0]  class_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      partial_tag <= 2'd0;
      class_tag   <= 2'd0;
      half_tag    <= 2'd0;
    end else begin
      partial_tag <= window_tag;
      class_tag   <= partial_tag;
      half_tag    <= class_tag;
    end
  end

endmodule
