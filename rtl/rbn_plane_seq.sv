// Plane sequencer: walks a view's 32 planes by 64 groups, two cycles a group.
//
// The ring entry handed over at the view's take is turned into the plane start
// values over two cycles and held until the view buffer reports the view's last
// write. The run then starts in the next cycle on that view's column. The start
// position moves by the plane spacing at every plane, and a new view can start
// in the cycle after the last group of the previous one, so no cycle is lost.

module rbn_plane_seq (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // ring entry of the view just taken
  input  logic         entry_valid,
  input  logic         entry_none,
  input  logic [23:0]  entry_offset,
  input  logic [23:0]  entry_slope,
  input  logic [15:0]  entry_curve,
  input  logic [11:0]  entry_weight,
  input  logic [19:0]  entry_spacing,

  // view buffer holds a complete view
  input  logic         view_done,
  input  logic         view_pair,

  // read schedule
  output logic [1:0]   active_a,
  output logic         plane_first,
  output logic [5:0]   group,
  output logic         issue,
  output logic         issue_first,
  output logic         issue_column,

  // plane start values
  output logic [95:0]  plane_z,
  output logic [95:0]  plane_d,
  output logic [15:0]  plane_curve,
  output logic [11:0]  weight
);

  logic        gclk;
  logic        pending;
  logic        derive;
  logic        running;
  logic        cycle_a;
  logic        column;
  logic [4:0]  plane;
  logic        group_last;
  logic        view_last;
  logic        start;
  logic [23:0] slope;
  logic [15:0] curve;
  logic [19:0] spacing;
  logic [23:0] curve_wide;
  logic [23:0] spacing_wide;
  logic [23:0] slope_curve;

  // run control
  assign group_last = (group == 6'd63);
  assign view_last = group_last && (plane == 5'd31);
  assign start = view_done & pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      derive <= 1'b0;
      running <= 1'b0;
      cycle_a <= 1'b0;
      column <= 1'b0;
      plane <= 5'd0;
      group <= 6'd0;
      plane_first <= 1'b0;
      active_a <= 2'b00;
      issue_first <= 1'b0;
    end else begin
      derive <= entry_valid;
      if (entry_valid) begin
        pending <= 1'b1;
      end else if (entry_none || view_done) begin
        pending <= 1'b0;
      end

      if (start) begin
        running <= 1'b1;
        cycle_a <= 1'b1;
        column <= view_pair;
        plane <= 5'd0;
        group <= 6'd0;
        plane_first <= 1'b1;
        active_a <= view_pair ? 2'b10 : 2'b01;
        issue_first <= 1'b1;
      end else if (running) begin
        cycle_a <= ~cycle_a;
        active_a <= 2'b00;
        issue_first <= 1'b0;
        if (!cycle_a) begin
          group <= group + 6'd1;
          plane_first <= group_last;
          if (group_last) begin
            plane <= plane + 5'd1;
          end
          if (view_last) begin
            running <= 1'b0;
          end else begin
            active_a <= column ? 2'b10 : 2'b01;
          end
        end
      end
    end
  end

  assign issue = |active_a;
  assign plane_curve = curve;
  assign issue_column = column;

  // plane start values
  // Curvature and spacing are held at their ring widths and sign-extended
  // after the register, so that no flop is a copy of another.
  assign curve_wide = {{8{curve[15]}}, curve};
  assign spacing_wide = {{4{spacing[19]}}, spacing};

  rbn_clock_gate u_gate (
    .clk         (clk),
    .enable      (entry_valid | derive | (issue & plane_first) | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (entry_valid) begin
      plane_z[23:0] <= entry_offset;
      slope <= entry_slope;
      curve <= entry_curve;
      slope_curve <= entry_slope + {{8{entry_curve[15]}}, entry_curve};
      spacing <= entry_spacing;
      weight <= entry_weight;
    end else if (issue && plane_first) begin
      for (int j = 0; j < 4; j++) begin
        plane_z[24*j +: 24] <= plane_z[24*j +: 24] + spacing_wide;
      end
    end

    // z(j) and z(j+4) - z(j) from offset O, slope S and curvature A
    if (derive) begin
      plane_z[47:24] <= plane_z[23:0] + slope;
      plane_z[71:48] <= plane_z[23:0] + slope + slope_curve;
      plane_z[95:72] <= plane_z[23:0] + slope_curve + {slope_curve[22:0], 1'b0};
      plane_d[23:0] <= {slope_curve[21:0], 2'b00} + {curve_wide[22:0], 1'b0};
      plane_d[47:24] <= {slope_curve[21:0], 2'b00} + {curve_wide[22:0], 1'b0} + {curve_wide[21:0], 2'b00};
      plane_d[71:48] <= {slope_curve[21:0], 2'b00} + {curve_wide[22:0], 1'b0} + {curve_wide[20:0], 3'b000};
      plane_d[95:72] <= {slope_curve[21:0], 2'b00} + {curve_wide[19:0], 4'b0000} - {curve_wide[22:0], 1'b0};
    end
  end

endmodule
