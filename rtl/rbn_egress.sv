// Output registers toward the backprojector

module rbn_egress #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  lane_valid,
  input  logic                  lane_first,
  input  logic [16*LANES-1:0]   lane_sample,
  output logic                  bp_valid,
  output logic                  bp_first,
  output logic [16*LANES-1:0]   bp_sample
);

  always_ff @(posedge clk) begin
    if (rst) begin
      bp_valid <= 1'b0;
      bp_first <= 1'b0;
      bp_sample <= '0;
    end else begin
      bp_valid <= lane_valid;
      bp_first <= lane_valid & lane_first;
      bp_sample <= lane_sample;
    end
  end

endmodule
