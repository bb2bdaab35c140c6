// One tilted-plane lane: row interpolation and redundancy weight for channels c with c mod LANES = INDEX.
//
// Each group brings three row words. The lane picks its channel's two bracketing
// samples, interpolates between them with the 12-bit row fraction, rounds to 16
// bits and scales by the view's weight (U1.11) with rounding and saturation.
// With two lanes a group holds two channels per lane, and the second one is
// held for a cycle so that one sample a cycle enters the pipeline.

module rbn_lane #(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         group_valid,
  input  logic         group_first,
  input  logic [63:0]  row_low,
  input  logic [63:0]  row_mid,
  input  logic [63:0]  row_top,
  input  logic [3:0]   group_up,
  input  logic [47:0]  group_frac,
  input  logic [11:0]  weight,

  output logic         sample_valid,
  output logic         sample_first,
  output logic [15:0]  sample
);

  localparam int SLOTS = 4 / LANES;

  logic               gclk;
  logic [15:0]        pick_base [SLOTS];
  logic [15:0]        pick_next [SLOTS];
  logic signed [16:0] pick_diff [SLOTS];
  logic               held_valid;
  logic [15:0]        slot_base;
  logic signed [16:0] slot_diff;
  logic [11:0]        slot_frac;

  logic               valid_1;
  logic               first_1;
  logic [15:0]        base_1;
  logic signed [16:0] diff_1;
  logic [11:0]        frac_1;
  logic               valid_h;
  logic               first_h;
  logic [15:0]        base_h;
  logic signed [23:0] low_h;
  logic signed [23:0] high_h;
  logic               valid_2;
  logic               first_2;
  logic [15:0]        base_2;
  logic signed [18:0] product_2;
  logic               valid_3;
  logic [15:0]        level_3;
  logic [11:0]        weight_3;
  logic               valid_4;
  logic               first_4;
  logic [17:0]        scaled_4;

  logic signed [23:0] low_product;
  logic signed [23:0] high_product;
  logic signed [29:0] product;
  logic signed [18:0] level_sum;
  logic [15:0]        level;
  logic [27:0]        scaled;
  logic [17:0]        scaled_sum;
  logic               first_3;

  // channel select
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (group_up[INDEX + LANES*s]) begin
        pick_base[s] = row_mid[16*(INDEX + LANES*s) +: 16];
        pick_next[s] = row_top[16*(INDEX + LANES*s) +: 16];
      end else begin
        pick_base[s] = row_low[16*(INDEX + LANES*s) +: 16];
        pick_next[s] = row_mid[16*(INDEX + LANES*s) +: 16];
      end
      pick_diff[s] = $signed({1'b0, pick_next[s]}) - $signed({1'b0, pick_base[s]});
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      valid_h <= 1'b0;
      first_h <= 1'b0;
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      valid_3 <= 1'b0;
      first_3 <= 1'b0;
      valid_4 <= 1'b0;
      first_4 <= 1'b0;
    end else begin
      held_valid <= group_valid & (SLOTS == 2);
      valid_1 <= group_valid | held_valid;
      first_1 <= group_valid & group_first;
      valid_h <= valid_1;
      first_h <= first_1;
      valid_2 <= valid_h;
      first_2 <= first_h;
      valid_3 <= valid_2;
      first_3 <= first_2;
      valid_4 <= valid_3;
      first_4 <= first_3;
    end
  end

  rbn_clock_gate u_gate (
    .clk         (clk),
    .enable      (group_valid | held_valid | valid_1 | valid_h | valid_2 | valid_3 | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // second channel of the group waits one cycle
  if (SLOTS == 2) begin : g_held
    logic [15:0]        held_base;
    logic signed [16:0] held_diff;
    logic [11:0]        held_frac;

    always_ff @(posedge gclk) begin
      held_base <= pick_base[1];
      held_diff <= pick_diff[1];
      held_frac <= group_frac[12*(INDEX + LANES) +: 12];
    end

    assign slot_base = group_valid ? pick_base[0] : held_base;
    assign slot_diff = group_valid ? pick_diff[0] : held_diff;
    assign slot_frac = group_valid ? group_frac[12*INDEX +: 12] : held_frac;
  end else begin : g_single
    assign slot_base = pick_base[0];
    assign slot_diff = pick_diff[0];
    assign slot_frac = group_frac[12*INDEX +: 12];
  end

  // row interpolation
  // The 17x12 product takes two cycles: the halves of the fraction are
  // multiplied and registered first, then added. In one cycle the multiplier
  // missed the period by about 0.5 ns once placed.
  // The product is kept from bit 11 up: adding 2048 and dropping 12 bits is
  // the same as adding bit 11 to the bits above it.
  assign low_product = diff_1 * $signed({1'b0, frac_1[5:0]});
  assign high_product = diff_1 * $signed({1'b0, frac_1[11:6]});
  assign product = $signed({high_h, 6'd0}) + $signed({{6{low_h[23]}}, low_h});
  assign level_sum = $signed({3'b000, base_2}) + (product_2 >>> 1) + $signed({18'd0, product_2[0]});

  always_comb begin
    if (level_sum < 0) begin
      level = 16'd0;
    end else if (level_sum[18:16] != 3'b000) begin
      level = 16'hFFFF;
    end else begin
      level = level_sum[15:0];
    end
  end

  always_ff @(posedge gclk) begin
    base_1 <= slot_base;
    diff_1 <= slot_diff;
    frac_1 <= slot_frac;

    base_h <= base_1;
    low_h <= low_product;
    high_h <= high_product;

    base_2 <= base_h;
    product_2 <= product[29:11];

    level_3 <= level;
    if (first_2) begin
      weight_3 <= weight;
    end

    scaled_4 <= scaled[27:10];
  end

  // redundancy weight, round and saturate
  assign scaled = level_3 * weight_3;
  assign scaled_sum = {1'b0, scaled_4[17:1]} + {17'd0, scaled_4[0]};
  assign sample_valid = valid_4;
  assign sample_first = first_4;
  assign sample = (scaled_sum[17:16] != 2'b00) ? 16'hFFFF : scaled_sum[15:0];

endmodule
