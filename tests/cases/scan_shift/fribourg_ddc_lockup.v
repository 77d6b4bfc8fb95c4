// Written by checks/scan_shift_cases.py: chain 1 passes from the core_clk tree to the ring_clk tree without a lockup latch.
module fribourg_ddc (bb_frame,
    bb_ready,
    bb_valid,
    core_clk,
    core_rst_n,
    lane_clk_0,
    lane_clk_1,
    lane_clk_2,
    lane_clk_3,
    lane_clk_4,
    lane_clk_5,
    lane_clk_6,
    lane_clk_7,
    lane_rst_n_0,
    lane_rst_n_1,
    lane_rst_n_2,
    lane_rst_n_3,
    lane_rst_n_4,
    lane_rst_n_5,
    lane_rst_n_6,
    lane_rst_n_7,
    ring_clk,
    ring_rst_n,
    scan_clk,
    scan_en,
    test_mode,
    bb_data,
    bb_lane,
    lane_data_0,
    lane_data_1,
    lane_data_2,
    lane_data_3,
    lane_data_4,
    lane_data_5,
    lane_data_6,
    lane_data_7,
    ring_in,
    ring_out,
    scan_in,
    scan_out);
 input bb_frame;
 input bb_ready;
 output bb_valid;
 input core_clk;
 input core_rst_n;
 input lane_clk_0;
 input lane_clk_1;
 input lane_clk_2;
 input lane_clk_3;
 input lane_clk_4;
 input lane_clk_5;
 input lane_clk_6;
 input lane_clk_7;
 input lane_rst_n_0;
 input lane_rst_n_1;
 input lane_rst_n_2;
 input lane_rst_n_3;
 input lane_rst_n_4;
 input lane_rst_n_5;
 input lane_rst_n_6;
 input lane_rst_n_7;
 input ring_clk;
 input ring_rst_n;
 input scan_clk;
 input scan_en;
 input test_mode;
 output [127:0] bb_data;
 output [2:0] bb_lane;
 input [15:0] lane_data_0;
 input [15:0] lane_data_1;
 input [15:0] lane_data_2;
 input [15:0] lane_data_3;
 input [15:0] lane_data_4;
 input [15:0] lane_data_5;
 input [15:0] lane_data_6;
 input [15:0] lane_data_7;
 input [8:0] ring_in;
 output [8:0] ring_out;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire zero;
 wire test_mode_n;
 wire core_gated0_n;
 wire core_gated1_n;
 wire core_clock;
 wire ring_gated0_n;
 wire ring_gated1_n;
 wire ring_clock;
 wire ring_hop_1_0;
 wire ring_hop_1_1;
 wire ring_hop_1_2;
 wire ring_hop_1_3;
 wire ring_hop_1_4;
 wire ring_hop_1_5;
 wire ring_hop_1_6;
 wire ring_hop_1_7;
 wire ring_hop_1_8;
 wire ring_hop_2_0;
 wire ring_hop_2_1;
 wire ring_hop_2_2;
 wire ring_hop_2_3;
 wire ring_hop_2_4;
 wire ring_hop_2_5;
 wire ring_hop_2_6;
 wire ring_hop_2_7;
 wire ring_hop_2_8;
 wire ring_hop_3_0;
 wire ring_hop_3_1;
 wire ring_hop_3_2;
 wire ring_hop_3_3;
 wire ring_hop_3_4;
 wire ring_hop_3_5;
 wire ring_hop_3_6;
 wire ring_hop_3_7;
 wire ring_hop_3_8;
 wire ring_hop_4_0;
 wire ring_hop_4_1;
 wire ring_hop_4_2;
 wire ring_hop_4_3;
 wire ring_hop_4_4;
 wire ring_hop_4_5;
 wire ring_hop_4_6;
 wire ring_hop_4_7;
 wire ring_hop_4_8;
 wire ring_hop_5_0;
 wire ring_hop_5_1;
 wire ring_hop_5_2;
 wire ring_hop_5_3;
 wire ring_hop_5_4;
 wire ring_hop_5_5;
 wire ring_hop_5_6;
 wire ring_hop_5_7;
 wire ring_hop_5_8;
 wire ring_hop_6_0;
 wire ring_hop_6_1;
 wire ring_hop_6_2;
 wire ring_hop_6_3;
 wire ring_hop_6_4;
 wire ring_hop_6_5;
 wire ring_hop_6_6;
 wire ring_hop_6_7;
 wire ring_hop_6_8;
 wire ring_hop_7_0;
 wire ring_hop_7_1;
 wire ring_hop_7_2;
 wire ring_hop_7_3;
 wire ring_hop_7_4;
 wire ring_hop_7_5;
 wire ring_hop_7_6;
 wire ring_hop_7_7;
 wire ring_hop_7_8;
 wire lane0_out_0;
 wire lane1_out_0;
 wire lane2_out_0;
 wire lane3_out_0;
 wire lane4_out_0;
 wire lane5_out_0;
 wire lane6_out_0;
 wire lane7_out_0;
 wire lane1_in_0;
 wire lane2_in_0;
 wire lane3_in_0;
 wire lane4_in_0;
 wire lane5_in_0;
 wire lane6_in_0;
 wire lane7_in_0;
 wire core_0_1;
 wire core_0_2;
 wire lockup_0;
 wire lane0_out_1;
 wire lane1_out_1;
 wire lane2_out_1;
 wire lane3_out_1;
 wire lane4_out_1;
 wire lane5_out_1;
 wire lane6_out_1;
 wire lane7_out_1;
 wire lane1_in_1;
 wire lane2_in_1;
 wire lane3_in_1;
 wire lane4_in_1;
 wire lane5_in_1;
 wire lane6_in_1;
 wire lane7_in_1;
 wire core_1_1;
 wire core_1_2;
 wire lockup_1;
 wire lane0_out_2;
 wire lane1_out_2;
 wire lane2_out_2;
 wire lane3_out_2;
 wire lane4_out_2;
 wire lane5_out_2;
 wire lane6_out_2;
 wire lane7_out_2;
 wire lane1_in_2;
 wire lane2_in_2;
 wire lane3_in_2;
 wire lane4_in_2;
 wire lane5_in_2;
 wire lane6_in_2;
 wire lane7_in_2;
 wire core_2_1;
 wire core_2_2;
 wire lockup_2;
 wire lane0_out_3;
 wire lane1_out_3;
 wire lane2_out_3;
 wire lane3_out_3;
 wire lane4_out_3;
 wire lane5_out_3;
 wire lane6_out_3;
 wire lane7_out_3;
 wire lane1_in_3;
 wire lane2_in_3;
 wire lane3_in_3;
 wire lane4_in_3;
 wire lane5_in_3;
 wire lane6_in_3;
 wire lane7_in_3;
 wire core_3_1;
 wire core_3_2;
 wire lockup_3;

 TIELOx1_ASAP7_75t_R tie (.L(zero));
 INVx1_ASAP7_75t_R u_clk_mux_select (.A(test_mode), .Y(test_mode_n));
 NAND2x1_ASAP7_75t_R u_core_clk_mux_gate0 (.A(core_clk), .B(test_mode_n), .Y(core_gated0_n));
 NAND2x1_ASAP7_75t_R u_core_clk_mux_gate1 (.A(scan_clk), .B(test_mode), .Y(core_gated1_n));
 NAND2x2_ASAP7_75t_R u_core_clk_mux_out (.A(core_gated0_n), .B(core_gated1_n), .Y(core_clock));
 NAND2x1_ASAP7_75t_R u_ring_clk_mux_gate0 (.A(ring_clk), .B(test_mode_n), .Y(ring_gated0_n));
 NAND2x1_ASAP7_75t_R u_ring_clk_mux_gate1 (.A(scan_clk), .B(test_mode), .Y(ring_gated1_n));
 NAND2x2_ASAP7_75t_R u_ring_clk_mux_out (.A(ring_gated0_n), .B(ring_gated1_n), .Y(ring_clock));
 BUFx2_ASAP7_75t_R hold_0_0 (.A(lane0_out_0), .Y(lane1_in_0));
 BUFx2_ASAP7_75t_R hold_1_0 (.A(lane1_out_0), .Y(lane2_in_0));
 BUFx2_ASAP7_75t_R hold_2_0 (.A(lane2_out_0), .Y(lane3_in_0));
 BUFx2_ASAP7_75t_R hold_3_0 (.A(lane3_out_0), .Y(lane4_in_0));
 BUFx2_ASAP7_75t_R hold_4_0 (.A(lane4_out_0), .Y(lane5_in_0));
 BUFx2_ASAP7_75t_R hold_5_0 (.A(lane5_out_0), .Y(lane6_in_0));
 BUFx2_ASAP7_75t_R hold_6_0 (.A(lane6_out_0), .Y(lane7_in_0));
 BUFx2_ASAP7_75t_R hold_0_1 (.A(lane0_out_1), .Y(lane1_in_1));
 BUFx2_ASAP7_75t_R hold_1_1 (.A(lane1_out_1), .Y(lane2_in_1));
 BUFx2_ASAP7_75t_R hold_2_1 (.A(lane2_out_1), .Y(lane3_in_1));
 BUFx2_ASAP7_75t_R hold_3_1 (.A(lane3_out_1), .Y(lane4_in_1));
 BUFx2_ASAP7_75t_R hold_4_1 (.A(lane4_out_1), .Y(lane5_in_1));
 BUFx2_ASAP7_75t_R hold_5_1 (.A(lane5_out_1), .Y(lane6_in_1));
 BUFx2_ASAP7_75t_R hold_6_1 (.A(lane6_out_1), .Y(lane7_in_1));
 BUFx2_ASAP7_75t_R hold_0_2 (.A(lane0_out_2), .Y(lane1_in_2));
 BUFx2_ASAP7_75t_R hold_1_2 (.A(lane1_out_2), .Y(lane2_in_2));
 BUFx2_ASAP7_75t_R hold_2_2 (.A(lane2_out_2), .Y(lane3_in_2));
 BUFx2_ASAP7_75t_R hold_3_2 (.A(lane3_out_2), .Y(lane4_in_2));
 BUFx2_ASAP7_75t_R hold_4_2 (.A(lane4_out_2), .Y(lane5_in_2));
 BUFx2_ASAP7_75t_R hold_5_2 (.A(lane5_out_2), .Y(lane6_in_2));
 BUFx2_ASAP7_75t_R hold_6_2 (.A(lane6_out_2), .Y(lane7_in_2));
 BUFx2_ASAP7_75t_R hold_0_3 (.A(lane0_out_3), .Y(lane1_in_3));
 BUFx2_ASAP7_75t_R hold_1_3 (.A(lane1_out_3), .Y(lane2_in_3));
 BUFx2_ASAP7_75t_R hold_2_3 (.A(lane2_out_3), .Y(lane3_in_3));
 BUFx2_ASAP7_75t_R hold_3_3 (.A(lane3_out_3), .Y(lane4_in_3));
 BUFx2_ASAP7_75t_R hold_4_3 (.A(lane4_out_3), .Y(lane5_in_3));
 BUFx2_ASAP7_75t_R hold_5_3 (.A(lane5_out_3), .Y(lane6_in_3));
 BUFx2_ASAP7_75t_R hold_6_3 (.A(lane6_out_3), .Y(lane7_in_3));
 ddc_lane u_lane0 (.lane_clk(lane_clk_0),
    .lane_data(lane_data_0),
    .lane_rst_n(lane_rst_n_0),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_out({ring_hop_1_8, ring_hop_1_7, ring_hop_1_6, ring_hop_1_5, ring_hop_1_4, ring_hop_1_3, ring_hop_1_2, ring_hop_1_1, ring_hop_1_0}),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_in({scan_in[3], scan_in[2], scan_in[1], scan_in[0]}),
    .scan_out({lane0_out_3, lane0_out_2, lane0_out_1, lane0_out_0}),
    .test_mode(test_mode),
    .word_ack(zero),
    .word_data(),
    .word_req());
 ddc_lane u_lane1 (.lane_clk(lane_clk_1),
    .lane_data(lane_data_1),
    .lane_rst_n(lane_rst_n_1),
    .ring_clk(ring_clk),
    .ring_in({ring_hop_1_8, ring_hop_1_7, ring_hop_1_6, ring_hop_1_5, ring_hop_1_4, ring_hop_1_3, ring_hop_1_2, ring_hop_1_1, ring_hop_1_0}),
    .ring_out({ring_hop_2_8, ring_hop_2_7, ring_hop_2_6, ring_hop_2_5, ring_hop_2_4, ring_hop_2_3, ring_hop_2_2, ring_hop_2_1, ring_hop_2_0}),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_in({lane1_in_3, lane1_in_2, lane1_in_1, lane1_in_0}),
    .scan_out({lane1_out_3, lane1_out_2, lane1_out_1, lane1_out_0}),
    .test_mode(test_mode),
    .word_ack(zero),
    .word_data(),
    .word_req());
 ddc_lane u_lane2 (.lane_clk(lane_clk_2),
    .lane_data(lane_data_2),
    .lane_rst_n(lane_rst_n_2),
    .ring_clk(ring_clk),
    .ring_in({ring_hop_2_8, ring_hop_2_7, ring_hop_2_6, ring_hop_2_5, ring_hop_2_4, ring_hop_2_3, ring_hop_2_2, ring_hop_2_1, ring_hop_2_0}),
    .ring_out({ring_hop_3_8, ring_hop_3_7, ring_hop_3_6, ring_hop_3_5, ring_hop_3_4, ring_hop_3_3, ring_hop_3_2, ring_hop_3_1, ring_hop_3_0}),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_in({lane2_in_3, lane2_in_2, lane2_in_1, lane2_in_0}),
    .scan_out({lane2_out_3, lane2_out_2, lane2_out_1, lane2_out_0}),
    .test_mode(test_mode),
    .word_ack(zero),
    .word_data(),
    .word_req());
 ddc_lane u_lane3 (.lane_clk(lane_clk_3),
    .lane_data(lane_data_3),
    .lane_rst_n(lane_rst_n_3),
    .ring_clk(ring_clk),
    .ring_in({ring_hop_3_8, ring_hop_3_7, ring_hop_3_6, ring_hop_3_5, ring_hop_3_4, ring_hop_3_3, ring_hop_3_2, ring_hop_3_1, ring_hop_3_0}),
    .ring_out({ring_hop_4_8, ring_hop_4_7, ring_hop_4_6, ring_hop_4_5, ring_hop_4_4, ring_hop_4_3, ring_hop_4_2, ring_hop_4_1, ring_hop_4_0}),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_in({lane3_in_3, lane3_in_2, lane3_in_1, lane3_in_0}),
    .scan_out({lane3_out_3, lane3_out_2, lane3_out_1, lane3_out_0}),
    .test_mode(test_mode),
    .word_ack(zero),
    .word_data(),
    .word_req());
 ddc_lane u_lane4 (.lane_clk(lane_clk_4),
    .lane_data(lane_data_4),
    .lane_rst_n(lane_rst_n_4),
    .ring_clk(ring_clk),
    .ring_in({ring_hop_4_8, ring_hop_4_7, ring_hop_4_6, ring_hop_4_5, ring_hop_4_4, ring_hop_4_3, ring_hop_4_2, ring_hop_4_1, ring_hop_4_0}),
    .ring_out({ring_hop_5_8, ring_hop_5_7, ring_hop_5_6, ring_hop_5_5, ring_hop_5_4, ring_hop_5_3, ring_hop_5_2, ring_hop_5_1, ring_hop_5_0}),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_in({lane4_in_3, lane4_in_2, lane4_in_1, lane4_in_0}),
    .scan_out({lane4_out_3, lane4_out_2, lane4_out_1, lane4_out_0}),
    .test_mode(test_mode),
    .word_ack(zero),
    .word_data(),
    .word_req());
 ddc_lane u_lane5 (.lane_clk(lane_clk_5),
    .lane_data(lane_data_5),
    .lane_rst_n(lane_rst_n_5),
    .ring_clk(ring_clk),
    .ring_in({ring_hop_5_8, ring_hop_5_7, ring_hop_5_6, ring_hop_5_5, ring_hop_5_4, ring_hop_5_3, ring_hop_5_2, ring_hop_5_1, ring_hop_5_0}),
    .ring_out({ring_hop_6_8, ring_hop_6_7, ring_hop_6_6, ring_hop_6_5, ring_hop_6_4, ring_hop_6_3, ring_hop_6_2, ring_hop_6_1, ring_hop_6_0}),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_in({lane5_in_3, lane5_in_2, lane5_in_1, lane5_in_0}),
    .scan_out({lane5_out_3, lane5_out_2, lane5_out_1, lane5_out_0}),
    .test_mode(test_mode),
    .word_ack(zero),
    .word_data(),
    .word_req());
 ddc_lane u_lane6 (.lane_clk(lane_clk_6),
    .lane_data(lane_data_6),
    .lane_rst_n(lane_rst_n_6),
    .ring_clk(ring_clk),
    .ring_in({ring_hop_6_8, ring_hop_6_7, ring_hop_6_6, ring_hop_6_5, ring_hop_6_4, ring_hop_6_3, ring_hop_6_2, ring_hop_6_1, ring_hop_6_0}),
    .ring_out({ring_hop_7_8, ring_hop_7_7, ring_hop_7_6, ring_hop_7_5, ring_hop_7_4, ring_hop_7_3, ring_hop_7_2, ring_hop_7_1, ring_hop_7_0}),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_in({lane6_in_3, lane6_in_2, lane6_in_1, lane6_in_0}),
    .scan_out({lane6_out_3, lane6_out_2, lane6_out_1, lane6_out_0}),
    .test_mode(test_mode),
    .word_ack(zero),
    .word_data(),
    .word_req());
 ddc_lane u_lane7 (.lane_clk(lane_clk_7),
    .lane_data(lane_data_7),
    .lane_rst_n(lane_rst_n_7),
    .ring_clk(ring_clk),
    .ring_in({ring_hop_7_8, ring_hop_7_7, ring_hop_7_6, ring_hop_7_5, ring_hop_7_4, ring_hop_7_3, ring_hop_7_2, ring_hop_7_1, ring_hop_7_0}),
    .ring_out(ring_out),
    .ring_rst_n(ring_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_in({lane7_in_3, lane7_in_2, lane7_in_1, lane7_in_0}),
    .scan_out({lane7_out_3, lane7_out_2, lane7_out_1, lane7_out_0}),
    .test_mode(test_mode),
    .word_ack(zero),
    .word_data(),
    .word_req());
 SDFHx1_ASAP7_75t_R core_0_a (.CLK(core_clock), .D(zero), .SE(scan_en), .SI(lane7_out_0), .QN(core_0_1));
 SDFHx1_ASAP7_75t_R core_0_b (.CLK(core_clock), .D(zero), .SE(scan_en), .SI(core_0_1), .QN(core_0_2));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(core_clock), .D(core_0_2), .Q(lockup_0));
 SDFHx1_ASAP7_75t_R ring_0 (.CLK(ring_clock), .D(zero), .SE(scan_en), .SI(lockup_0), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R core_1_a (.CLK(core_clock), .D(zero), .SE(scan_en), .SI(lane7_out_1), .QN(core_1_1));
 SDFHx1_ASAP7_75t_R core_1_b (.CLK(core_clock), .D(zero), .SE(scan_en), .SI(core_1_1), .QN(core_1_2));
 SDFHx1_ASAP7_75t_R ring_1 (.CLK(ring_clock), .D(zero), .SE(scan_en), .SI(core_1_2), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R core_2_a (.CLK(core_clock), .D(zero), .SE(scan_en), .SI(lane7_out_2), .QN(core_2_1));
 SDFHx1_ASAP7_75t_R core_2_b (.CLK(core_clock), .D(zero), .SE(scan_en), .SI(core_2_1), .QN(core_2_2));
 DLLx1_ASAP7_75t_R scan_lockup_2 (.CLK(core_clock), .D(core_2_2), .Q(lockup_2));
 SDFHx1_ASAP7_75t_R ring_2 (.CLK(ring_clock), .D(zero), .SE(scan_en), .SI(lockup_2), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R core_3_a (.CLK(core_clock), .D(zero), .SE(scan_en), .SI(lane7_out_3), .QN(core_3_1));
 SDFHx1_ASAP7_75t_R core_3_b (.CLK(core_clock), .D(zero), .SE(scan_en), .SI(core_3_1), .QN(core_3_2));
 DLLx1_ASAP7_75t_R scan_lockup_3 (.CLK(core_clock), .D(core_3_2), .Q(lockup_3));
 SDFHx1_ASAP7_75t_R ring_3 (.CLK(ring_clock), .D(zero), .SE(scan_en), .SI(lockup_3), .QN(scan_out[3]));
 assign bb_valid = zero;
 assign bb_lane = 3'h0;
 assign bb_data = 128'h0;
endmodule
