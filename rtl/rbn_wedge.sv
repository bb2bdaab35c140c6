// Wedge rebinner: one parallel-beam sample per data word.
//
// Two 24-bit second-order recurrences give the channel and view weights. They
// restart at channel 0 of every row and run one channel ahead, so the weight of a
// word is a register or a start value. Stage 1 interpolates across channel for
// both views and stage 2 across view, each as a registered product followed by a
// round-half-up add. The latency is fixed at four cycles from in_word to smp_valid.

module rbn_wedge (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // data word and its tags
  input  logic        in_word,
  input  logic [63:0] in_data,
  input  logic [3:0]  word_row,
  input  logic [7:0]  word_chan,
  input  logic        word_pair,
  input  logic        word_last,

  // active per-scan registers
  input  logic [23:0] chan_start,
  input  logic [23:0] chan_step,
  input  logic [23:0] chan_accel,
  input  logic [23:0] view_start,
  input  logic [23:0] view_step,
  input  logic [23:0] view_accel,

  // rebinned sample
  output logic        smp_valid,
  output logic [15:0] smp_data,
  output logic [3:0]  smp_row,
  output logic [7:0]  smp_chan,
  output logic        smp_pair,
  output logic        smp_last
);

  // Round half-up to 16 bits and saturate. Inputs are convex combinations, so
  // the saturation never acts; it stays to keep the arithmetic exact as written.
  function automatic logic [15:0] round_sat(input logic [15:0] base, input logic signed [17:0] product_high);
    logic signed [17:0] sum;
    sum = $signed({2'b00, base}) + (product_high >>> 1) + $signed({17'd0, product_high[0]});
    if (sum[17]) begin
      round_sat = 16'd0;
    end else if (sum[16]) begin
      round_sat = 16'hffff;
    end else begin
      round_sat = sum[15:0];
    end
  endfunction

  localparam int STAGES = 4;

  // Each 29-bit product is registered from bit 11 up, because the bits below
  // the rounding bit never reach the result.

  logic [STAGES:1]    valid;
  // The tag stages are packed rather than unpacked arrays, so that synthesis
  // keeps them as named flops instead of inferring a memory.
  logic [STAGES-1:0][3:0] row;
  logic [STAGES-1:0][7:0] chan;
  logic [STAGES-1:0]  pair;
  logic [STAGES-1:0]  last;
  logic               data_clk;
  logic               weight_clk;

  logic signed [16:0] chan_diff_0;
  logic signed [16:0] chan_diff_1;
  logic [15:0]        base_0;
  logic [15:0]        base_1;

  logic               row_start;
  logic [23:0]        chan_weight_base;
  logic [23:0]        chan_weight_delta;
  logic [23:0]        view_weight_base;
  logic [23:0]        view_weight_delta;
  logic [23:0]        chan_acc;
  logic [23:0]        chan_delta;
  logic [23:0]        view_acc;
  logic [23:0]        view_delta;
  logic [11:0]        chan_weight;

  logic signed [17:0] chan_product_0;
  logic signed [17:0] chan_product_1;
  logic [15:0]        base_0_s2;
  logic [15:0]        base_1_s2;
  logic [11:0]        view_weight_s2;

  logic [15:0]        view_sample_0;
  logic [15:0]        view_sample_1;
  logic signed [16:0] view_diff;
  logic [15:0]        near_s3;
  logic [11:0]        view_weight_s3;

  logic signed [17:0] view_product;
  logic [15:0]        near_s4;

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_word};
    end
  end

  rbn_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_word | (|valid[STAGES-1:1]) | rst),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // tags
  always_ff @(posedge data_clk) begin
    if (rst) begin
      for (int i = 0; i < STAGES; i++) begin
        row[i] <= 4'd0;
        chan[i] <= 8'd0;
      end
      row_start <= 1'b1;
      pair <= '0;
      last <= '0;
    end else begin
      row[0] <= word_row;
      chan[0] <= word_chan;
      row_start <= (word_chan == 8'd0);
      for (int i = 1; i < STAGES; i++) begin
        row[i] <= row[i-1];
        chan[i] <= chan[i-1];
      end
      pair <= {pair[STAGES-2:0], word_pair};
      last <= {last[STAGES-2:0], word_last};
    end
  end

  // stage 1: sample differences
  always_ff @(posedge data_clk) begin
    if (rst) begin
      chan_diff_0 <= 17'sd0;
      chan_diff_1 <= 17'sd0;
      base_0 <= 16'd0;
      base_1 <= 16'd0;
    end else begin
      chan_diff_0 <= $signed({1'b0, in_data[31:16]}) - $signed({1'b0, in_data[15:0]});
      chan_diff_1 <= $signed({1'b0, in_data[63:48]}) - $signed({1'b0, in_data[47:32]});
      base_0 <= in_data[15:0];
      base_1 <= in_data[47:32];
    end
  end

  // weight recurrences, one channel ahead
  // row_start is registered beside chan[0] rather than decoded from it, so the
  // weight mux ahead of the stage 1 multipliers does not wait for the compare.
  assign chan_weight_base = row_start ? chan_start : chan_acc;
  assign chan_weight_delta = row_start ? chan_step : chan_delta;
  assign view_weight_base = row_start ? view_start : view_acc;
  assign view_weight_delta = row_start ? view_step : view_delta;
  assign chan_weight = chan_weight_base[23:12];

  rbn_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (valid[1] | rst),
    .test_enable (scan_en),
    .gclk        (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (rst) begin
      chan_acc <= 24'd0;
      chan_delta <= 24'd0;
      view_acc <= 24'd0;
      view_delta <= 24'd0;
    end else begin
      chan_acc <= chan_weight_base + chan_weight_delta;
      chan_delta <= chan_weight_delta + chan_accel;
      view_acc <= view_weight_base + view_weight_delta;
      view_delta <= view_weight_delta + view_accel;
    end
  end

  // stage 2: channel products
  always_ff @(posedge data_clk) begin
    if (rst) begin
      chan_product_0 <= 18'sd0;
      chan_product_1 <= 18'sd0;
      base_0_s2 <= 16'd0;
      base_1_s2 <= 16'd0;
      view_weight_s2 <= 12'd0;
    end else begin
      chan_product_0 <= 18'(29'($signed({1'b0, chan_weight}) * chan_diff_0) >>> 11);
      chan_product_1 <= 18'(29'($signed({1'b0, chan_weight}) * chan_diff_1) >>> 11);
      base_0_s2 <= base_0;
      base_1_s2 <= base_1;
      view_weight_s2 <= view_weight_base[23:12];
    end
  end

  // stage 3: channel round, view difference
  assign view_sample_0 = round_sat(base_0_s2, chan_product_0);
  assign view_sample_1 = round_sat(base_1_s2, chan_product_1);

  always_ff @(posedge data_clk) begin
    if (rst) begin
      view_diff <= 17'sd0;
      near_s3 <= 16'd0;
      view_weight_s3 <= 12'd0;
    end else begin
      view_diff <= $signed({1'b0, view_sample_1}) - $signed({1'b0, view_sample_0});
      near_s3 <= view_sample_0;
      view_weight_s3 <= view_weight_s2;
    end
  end

  // stage 4: view product
  always_ff @(posedge data_clk) begin
    if (rst) begin
      view_product <= 18'sd0;
      near_s4 <= 16'd0;
    end else begin
      view_product <= 18'(29'($signed({1'b0, view_weight_s3}) * view_diff) >>> 11);
      near_s4 <= near_s3;
    end
  end

  // view round
  assign smp_valid = valid[STAGES];
  assign smp_data = round_sat(near_s4, view_product);
  assign smp_row = row[STAGES-1];
  assign smp_chan = chan[STAGES-1];
  assign smp_pair = pair[STAGES-1];
  assign smp_last = last[STAGES-1];

endmodule
