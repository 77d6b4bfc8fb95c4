// Static clock selector built from NAND gates of the kit.
module clock_mux (
  input  wire clk0,
  input  wire clk1,
  input  wire select,
  output wire clk_out
);

  wire select_n;
  wire gated0_n;
  wire gated1_n;

  // The select is static in each mode, so no glitch protection is needed.
  (* keep *)
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  (* keep *)
  NAND2x1_ASAP7_75t_R u_gate0 (
    .A (clk0),
    .B (select_n),
    .Y (gated0_n)
  );

  (* keep *)
  NAND2x1_ASAP7_75t_R u_gate1 (
    .A (clk1),
    .B (select),
    .Y (gated1_n)
  );

  (* keep *)
  NAND2x2_ASAP7_75t_R u_out (
    .A (gated0_n),
    .B (gated1_n),
    .Y (clk_out)
  );

endmodule
