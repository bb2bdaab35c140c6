// Input registers and reset pipeline.
//
// rst_n passes through two flops to give the internal reset rst. A third flop,
// accept, rises one cycle after rst falls, so a word is taken only from the third
// cycle after the first edge that samples rst_n high. Words presented while rst_n
// is low are dropped at the input register as well.

module rbn_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vf_valid,
  input  logic        vf_tag,
  input  logic [63:0] vf_data,
  output logic        rst,
  output logic        in_word,
  output logic        in_packet,
  output logic [63:0] in_data
);

  logic reset_stage;
  logic accept;
  logic take_input;

  // reset pipeline
  always_ff @(posedge clk) begin
    reset_stage <= ~rst_n;
    rst <= reset_stage;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accept <= 1'b0;
    end else begin
      accept <= 1'b1;
    end
  end

  // input registers
  assign take_input = vf_valid & rst_n & accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_word <= 1'b0;
      in_packet <= 1'b0;
      in_data <= 64'd0;
    end else begin
      in_word <= take_input & ~vf_tag;
      in_packet <= take_input & vf_tag;
      in_data <= vf_data;
    end
  end

endmodule
