// Clock for the proofs: one edge per solver step, read with read_verilog -formal for $global_clock

module formal_clock_source (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
