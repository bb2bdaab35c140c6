// Row-position recurrence and read addressing for one view-buffer column.
//
// Four recurrences z and d, one per channel of a 4-channel group, step one
// group at a time in the group's first cycle (cycle A). The same cycle clamps
// the new positions to rows 0..15, takes the lowest row of the group and drives
// the column's two bank addresses, so the macros register the address at the
// edge that loads z. The third row of the group, if needed, is read in cycle B
// from an address registered at that edge.

module rbn_read_sched (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // sequencer control, all registered
  input  logic         active_a,
  input  logic         plane_first,
  input  logic [5:0]   group,

  // plane start values
  input  logic [95:0]  plane_z,
  input  logic [95:0]  plane_d,
  input  logic [15:0]  plane_curve,

  // bank reads
  output logic         read_even,
  output logic         read_odd,
  output logic [8:0]   addr_even,
  output logic [8:0]   addr_odd,

  // group geometry, valid in the two cycles after cycle A
  output logic         row_min_odd,
  output logic [3:0]   row_up,
  output logic [47:0]  frac
);

  localparam logic [3:0] TOP_ROW = 4'd15;

  logic        gclk;
  logic [23:0] z [4];
  logic [23:0] d [4];
  logic [15:0] curve;
  logic [23:0] step;
  logic [23:0] z_next [4];
  logic [23:0] d_next [4];
  logic [3:0]  row_next [4];
  logic [17:0] sum_low [4];
  logic        carry_low [4];
  logic [5:0]  sum_high [4];
  logic [5:0]  sum_high_carry [4];
  logic [2:0]  floor_half [4];
  logic [2:0]  ceil_half [4];
  logic [2:0]  above_half [4];
  logic [2:0]  half_odd;
  logic [2:0]  half_even;
  logic [2:0]  half_third;
  logic        row_spread;
  logic        row_top_any;
  logic        third_next;
  logic        read_third;
  logic [2:0]  third_half;
  logic [3:0]  row_held [4];
  logic [3:0]  row_held_min;

  rbn_clock_gate u_gate (
    .clk         (clk),
    .enable      (active_a | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  function automatic logic [3:0] clamp_row(input logic [23:0] position);
    if (position[23]) begin
      clamp_row = 4'd0;
    end else if (position[22] || (&position[21:18])) begin
      clamp_row = TOP_ROW;
    end else begin
      clamp_row = position[21:18];
    end
  endfunction

  // Same clamp for the integer part alone (bits 23:18 of a position).
  function automatic logic [3:0] clamp_high(input logic [5:0] high);
    if (high[5]) begin
      clamp_high = 4'd0;
    end else if (high[4] || (&high[3:0])) begin
      clamp_high = TOP_ROW;
    end else begin
      clamp_high = high[3:0];
    end
  endfunction

  // Carry out of an 18-bit add, as a parallel prefix (Kogge-Stone) tree.
  function automatic logic carry_18(input logic [17:0] a, input logic [17:0] b);
    logic [17:0] generate_bits;
    logic [17:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 18; span = span * 2) begin
      for (int i = 17; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    carry_18 = generate_bits[17];
  endfunction

  function automatic logic [2:0] min3(input logic [2:0] a, input logic [2:0] b);
    min3 = (b < a) ? b : a;
  endfunction

  function automatic logic [3:0] min4(input logic [3:0] a, input logic [3:0] b);
    min4 = (b < a) ? b : a;
  endfunction

  // D steps by 16*A, sign-extended from the held curvature
  assign step = {{4{curve[15]}}, curve, 4'b0000};

  // channel recurrences and row of each new position
  // The row needs only the integer part, so it is selected by the carry out
  // of the fraction between the two possible integer sums. That keeps the
  // 24-bit add inside the loop's cycle without a carry ripple through it.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sum_low[j] = z[j][17:0] + d[j][17:0];
      carry_low[j] = carry_18(z[j][17:0], d[j][17:0]);
      sum_high[j] = z[j][23:18] + d[j][23:18];
      sum_high_carry[j] = z[j][23:18] + d[j][23:18] + 6'd1;
      if (plane_first) begin
        z_next[j] = plane_z[24*j +: 24];
        row_next[j] = clamp_row(plane_z[24*j +: 24]);
      end else if (carry_low[j]) begin
        z_next[j] = {sum_high_carry[j], sum_low[j]};
        row_next[j] = clamp_high(sum_high_carry[j]);
      end else begin
        z_next[j] = {sum_high[j], sum_low[j]};
        row_next[j] = clamp_high(sum_high[j]);
      end
      d_next[j] = plane_first ? plane_d[24*j +: 24] : d[j] + step;
    end
  end

  // Bank row halves are taken per channel and then minimised, which is the
  // same as halving the lowest row but keeps the increment off the loop's end.
  // They saturate at 7, so the 9-bit address never reaches row 16.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      floor_half[j] = row_next[j][3:1];
      ceil_half[j] = row_next[j][3:1] + {2'd0, row_next[j][0] & ~(&row_next[j][3:1])};
      above_half[j] = row_next[j][3:1] + {2'd0, ~(&row_next[j][3:1])};
    end
  end

  assign half_odd = min3(min3(floor_half[0], floor_half[1]), min3(floor_half[2], floor_half[3]));
  assign half_even = min3(min3(ceil_half[0], ceil_half[1]), min3(ceil_half[2], ceil_half[3]));
  assign half_third = min3(min3(above_half[0], above_half[1]), min3(above_half[2], above_half[3]));

  // A group spans at most two rows under the ring's bounds, so the third row is
  // needed exactly when the rows differ and none is row 15.
  assign row_spread = (row_next[0] != row_next[1]) || (row_next[1] != row_next[2]) || (row_next[2] != row_next[3]);
  assign row_top_any = (row_next[0] == TOP_ROW) || (row_next[1] == TOP_ROW) || (row_next[2] == TOP_ROW) || (row_next[3] == TOP_ROW);
  assign third_next = row_spread & ~row_top_any;

  // loop registers
  always_ff @(posedge gclk) begin
    for (int j = 0; j < 4; j++) begin
      z[j] <= z_next[j];
      d[j] <= d_next[j];
    end
    if (plane_first) begin
      curve <= plane_curve;
    end
    third_half <= half_third;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_third <= 1'b0;
    end else begin
      read_third <= active_a & third_next;
    end
  end

  // bank address select
  // In cycle B the lowest row's bank comes from the held positions.
  assign read_even = active_a | (read_third & ~row_min_odd);
  assign read_odd = active_a | (read_third & row_min_odd);
  assign addr_even = {(active_a ? half_even : third_half), group};
  assign addr_odd = {(active_a ? half_odd : third_half), group};

  // geometry of the held group for the lanes
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      row_held[j] = clamp_row(z[j]);
      if (z[j][23] || z[j][22] || (&z[j][21:18])) begin
        frac[12*j +: 12] = 12'd0;
      end else begin
        frac[12*j +: 12] = z[j][17:6];
      end
    end
  end

  assign row_held_min = min4(min4(row_held[0], row_held[1]), min4(row_held[2], row_held[3]));
  assign row_min_odd = row_held_min[0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      row_up[j] = (row_held[j] != row_held_min);
    end
  end

endmodule
