// Stand-in lane for shifting the top alone: one scan flop per chain behind the lane's own clock mux.
module ddc_lane (lane_clk, lane_rst_n, ring_clk, ring_rst_n, scan_clk, scan_en, test_mode, word_ack,
    word_req, lane_data, ring_in, ring_out, scan_in, scan_out, word_data);
 input lane_clk;
 input lane_rst_n;
 input ring_clk;
 input ring_rst_n;
 input scan_clk;
 input scan_en;
 input test_mode;
 input word_ack;
 output word_req;
 input [15:0] lane_data;
 input [8:0] ring_in;
 output [8:0] ring_out;
 input [3:0] scan_in;
 output [3:0] scan_out;
 output [127:0] word_data;

 wire zero;
 wire test_mode_n;
 wire gated0_n;
 wire gated1_n;
 wire lane_clock;

 // CLOCK MUX
 TIELOx1_ASAP7_75t_R tie (.L(zero));
 INVx1_ASAP7_75t_R u_lane_clk_mux_select (.A(test_mode), .Y(test_mode_n));
 NAND2x1_ASAP7_75t_R u_lane_clk_mux_gate0 (.A(lane_clk), .B(test_mode_n), .Y(gated0_n));
 NAND2x1_ASAP7_75t_R u_lane_clk_mux_gate1 (.A(scan_clk), .B(test_mode), .Y(gated1_n));
 NAND2x2_ASAP7_75t_R u_lane_clk_mux_out (.A(gated0_n), .B(gated1_n), .Y(lane_clock));

 // CHAINS
 // A flop that loses scan_en loads the tie, so a top that does not enable its lanes fails the shift.
 SDFHx1_ASAP7_75t_R stage_0 (.CLK(lane_clock), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R stage_1 (.CLK(lane_clock), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R stage_2 (.CLK(lane_clock), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R stage_3 (.CLK(lane_clock), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));

 // OUTPUTS
 assign word_req = zero;
 assign ring_out = ring_in;
 assign word_data = 128'h0;
endmodule
