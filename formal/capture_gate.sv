// Capture register of macro a_odd against the same register with its gate held open

module capture_gate_proof (
  input  logic        rst_n,
  input  logic        vf_valid,
  input  logic        vf_tag,
  input  logic [63:0] vf_data,
  input  logic [7:0]  scan_in
);

  logic clk;
  logic ready;

  rbn_formal_env env (.*);

  // A gate held open loads the macro's word at every edge.
  logic [63:0] open_word;

  always_ff @(posedge clk) begin
    open_word <= env.dut.u_view_buffer.macro_dout[1];
  end

  always_comb begin
    if (ready && !clk) begin
      assert (open_word == env.dut.u_view_buffer.g_capture[1].word);
    end
  end

endmodule
