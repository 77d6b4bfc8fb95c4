// Behavioural model of the platform's fakeram_256x128 macro with plain word writes.
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  integer word;

  // A read returns the word stored before the edge, also when the same edge writes it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {128{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      // The macro drives no defined data in a cycle without ce_in, so nothing may rely on it.
      rd_out <= {128{1'bx}};
    end
  end

endmodule
