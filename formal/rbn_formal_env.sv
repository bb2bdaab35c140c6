// kaweah_rbn in func mode for the proofs, with a clock and resets of the specification's minimum length

module rbn_formal_env (
  input  logic        rst_n,
  input  logic        vf_valid,
  input  logic        vf_tag,
  input  logic [63:0] vf_data,
  input  logic [7:0]  scan_in,
  output logic        clk,
  output logic        ready
);

  formal_clock_source u_clock (
    .clk (clk)
  );

  kaweah_rbn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .vf_valid      (vf_valid),
    .vf_tag        (vf_tag),
    .vf_data       (vf_data),
    .bp_valid      (),
    .bp_first      (),
    .bp_sample     (),
    .st_error      (),
    .st_ring_count (),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  // A reset of three cycles comes first, and no later reset is shorter. The
  // start state is free, so nothing is judged before that first reset.
  logic [1:0] start_count = 2'd0;
  logic [2:0] rst_n_history;

  always_ff @(posedge clk) begin
    if (start_count != 2'd3) begin
      start_count <= start_count + 2'd1;
    end
    rst_n_history <= {rst_n_history[1:0], rst_n};
  end

  // Assumptions and assertions of the proofs hold in the low phase of clk,
  // when every register holds what the next rising edge is judged against.
  always_comb begin
    if (!clk) begin
      if (start_count != 2'd3) begin
        assume (!rst_n);
      end
      if (rst_n && !rst_n_history[0]) begin
        assume (!rst_n_history[1] && !rst_n_history[2]);
      end
    end
  end

  // ready from the cycle after the first reset has reached rst for two cycles
  initial ready = 1'b0;

  always_ff @(posedge clk) begin
    if (start_count == 2'd3 && dut.rst) begin
      ready <= 1'b1;
    end
  end

endmodule
