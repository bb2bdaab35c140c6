// The kit's model of the 512x64 macro, tied off as rbn_sram_512x64 ties it, against what the proofs assume of it

module macro_hold_proof (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din
);

  logic [63:0] dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({9{1'b0}}),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

  // the last two edges
  logic [1:0]  edges = 2'd0;
  logic [1:0]  read_before;
  logic [1:0]  write_before;
  logic [8:0]  addr_before [2];
  logic [63:0] dout_before;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
    read_before <= {read_before[0], men & ren};
    write_before <= {write_before[0], men & wen};
    addr_before[1] <= addr_before[0];
    addr_before[0] <= addr;
    dout_before <= dout;
  end

  always_ff @(posedge clk) begin
    // A_DOUT moves only at a read.
    if (edges != 2'd0 && !read_before[0]) begin
      assert (dout == dout_before);
    end

    // A second read of one address, with no write at either edge, leaves A_DOUT as it was.
    if (edges == 2'd2 && read_before == 2'b11 && write_before == 2'b00 && addr_before[0] == addr_before[1]) begin
      assert (dout == dout_before);
    end
  end

endmodule
