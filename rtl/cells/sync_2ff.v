// Two-flop synchronizer for a single level signal from another clock domain.
module sync_2ff (
  input  wire clk,
  input  wire rst_n,  // synchronous, clears the second stage only
  input  wire d,
  output wire q
);

  wire stage1_qn;
  wire stage2_d;

  // The first stage takes the foreign signal alone, with no gate in front.
  (* keep *)
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (stage1_qn)
  );

  // The second stage stores the complement, so its QN is the synchronized value.
  assign stage2_d = stage1_qn | ~rst_n;

  (* keep *)
  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clk),
    .D   (stage2_d),
    .QN  (q)
  );

endmodule
