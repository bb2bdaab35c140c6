// Proof models of the kit's single-port macros, reduced to their output register.
//
// A read (A_MEN and A_REN at a rising edge) puts any word on A_DOUT, which then
// holds until the next read. The kit's own model is shown to keep to this by
// the proof macro_hold, so a proof made with these models holds for any content.

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  (* anyseq *) wire [63:0] read_word;
  reg [63:0] dout;

  always @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      dout <= read_word;
    end
  end

  assign A_DOUT = dout;

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  (* anyseq *) wire [63:0] read_word;
  reg [63:0] dout;

  always @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      dout <= read_word;
    end
  end

  assign A_DOUT = dout;

endmodule
