// Lockup latch for a scan chain that passes from one clock tree to another.
module scan_lockup (
  input  wire clk,
  input  wire d,
  output wire q
);

  // Clocked by the segment before it and open while clk is low, so a bit launched on a rising
  // edge moves on half a cycle later, which covers the skew to the next clock tree.
  (* keep *)
  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
