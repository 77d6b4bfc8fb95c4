// Reset synchronizer, asserted asynchronously and released after two clock edges.
module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  wire stage1_qn;
  wire rst_n_synced;

  // The reset clears stage one and sets stage two, so the QN pins chain without
  // inverters and the release reaches rst_n_out on the second clock edge.
  (* keep *)
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  (* keep *)
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (rst_n_synced)
  );

  // In test mode the tester drives the reset directly, since these flops are not on a scan chain.
  // The bypass is built from kit cells, because synthesis writes a plain mux with a consensus
  // term (rst_n_in AND rst_n_synced) that test_mode can't block, and the raw reset would then
  // reach every register in functional mode.
  wire test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (rst_n_synced),
    .Y  (rst_n_out)
  );

endmodule
