module reset_x_monitor #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "output"
) (
  input wire             clk,
  input wire             enable,
  input wire [WIDTH-1:0] value
);

  timeunit 1ns;
  timeprecision 1ps;

  int      samples = 0;
  int      unknown = 0;
  realtime first_unknown = 0.0;

  always @(negedge clk) begin
    if (enable) begin
      samples++;
      if ($isunknown(value)) begin
        if (unknown == 0)
          first_unknown = $realtime;
        unknown++;
      end
    end
  end

  // Returns 1 on a failure, after naming the output and its first unknown sample.
  function automatic bit report();
    if (samples == 0) begin
      $display("reset_x: %s was never sampled", NAME);
      return 1'b1;
    end
    if (unknown > 0) begin
      $display("reset_x: %s unknown in %0d of %0d samples, first at %0.3f ns (%b)",
               NAME, unknown, samples, first_unknown / 1ns, value);
      return 1'b1;
    end
    return 1'b0;
  endfunction

endmodule
