// View-buffer reads of each group against the specification's read table

module read_rules_proof
  import rbn_formal_rows::*;
(
  input  logic        rst_n,
  input  logic        vf_valid,
  input  logic        vf_tag,
  input  logic [63:0] vf_data,
  input  logic [7:0]  scan_in
);

  logic clk;
  logic ready;

  rbn_formal_env env (.*);

  // macro read pins and column addresses: bank 0 even, bank 1 odd
  logic [1:0][1:0]      read;
  logic [1:0][1:0][8:0] address;

  assign read[0][0] = env.dut.u_view_buffer.u_sram_a_even.u_macro.A_MEN & env.dut.u_view_buffer.u_sram_a_even.u_macro.A_REN;
  assign read[0][1] = env.dut.u_view_buffer.u_sram_a_odd.u_macro.A_MEN & env.dut.u_view_buffer.u_sram_a_odd.u_macro.A_REN;
  assign read[1][0] = env.dut.u_view_buffer.u_sram_b_even.u_macro.A_MEN & env.dut.u_view_buffer.u_sram_b_even.u_macro.A_REN;
  assign read[1][1] = env.dut.u_view_buffer.u_sram_b_odd.u_macro.A_MEN & env.dut.u_view_buffer.u_sram_b_odd.u_macro.A_REN;

  // Addresses are taken at the columns' outputs: a macro's own address pins
  // carry the write address in a write cycle, and reads and writes never
  // share a macro by the ping-pong timing.
  assign address[0][0] = env.dut.addr_even_a;
  assign address[0][1] = env.dut.addr_odd_a;
  assign address[1][0] = env.dut.addr_even_b;
  assign address[1][1] = env.dut.addr_odd_b;

  // The positions of a group stand in the column's recurrence registers from
  // the edge that ends cycle A, so its rows are judged in cycle B.
  logic [1:0][3:0][23:0] position;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      position[0][j] = env.dut.u_read_sched_a.z[j];
      position[1][j] = env.dut.u_read_sched_b.z[j];
    end
  end

  logic [1:0][3:0][3:0] row;
  logic [1:0][3:0]      row_min;
  logic [1:0][3:0]      row_max;
  logic [1:0] third_needed;
  logic [5:0] group;

  assign group = env.dut.group;

  always_comb begin
    for (int column = 0; column < 2; column++) begin
      row_min[column] = 4'd15;
      row_max[column] = 4'd0;
      for (int j = 0; j < 4; j++) begin
        row[column][j] = row_of(position[column][j]);
        if (row[column][j] < row_min[column]) begin
          row_min[column] = row[column][j];
        end
        if (row[column][j] > row_max[column]) begin
          row_max[column] = row[column][j];
        end
      end
      third_needed[column] = (row_max[column] == row_min[column] + 4'd1) && (row_min[column] <= 4'd13);
    end
  end

  // previous cycle
  logic [1:0] cycle_a_before;
  logic [1:0][1:0]      read_before;
  logic [1:0][1:0][8:0] address_before;
  logic [5:0] group_before;

  always_ff @(posedge clk) begin
    cycle_a_before <= env.dut.active_a & {2{!env.dut.rst}};
    read_before <= read;
    address_before <= address;
    group_before <= group;
  end

  // The sequencer's outputs to the column schedulers are cut (active_a,
  // plane_first, group, plane_z, plane_d and plane_curve), so any plane values
  // may arrive. Two rules of the specification are assumed: each group has
  // its cycles A and B with one group number (views never overlap, by the
  // ping-pong timing), and the bounds keep the four rows of a group within
  // one row.
  always_comb begin
    for (int column = 0; column < 2; column++) begin
      if (cycle_a_before[column] && !clk) begin
        assume (!env.dut.active_a[column]);
        assume (group == group_before);
        assume (row_max[column] <= row_min[column] + 4'd1);
      end
    end
  end

  logic [1:0][3:0] low_row;
  logic [1:0][3:0] even_row;
  logic [1:0][3:0] odd_row;
  logic [1:0][3:0] third_row;

  always_comb begin
    for (int column = 0; column < 2; column++) begin
      low_row[column] = row_min[column];
      even_row[column] = low_row[column][0] ? ((low_row[column] == 4'd15) ? 4'd14 : low_row[column] + 4'd1) : low_row[column];
      odd_row[column] = low_row[column][0] ? low_row[column] : low_row[column] + 4'd1;
      third_row[column] = low_row[column] + 4'd2;
    end
  end

  always_comb begin
    if (ready && !clk) begin
      for (int column = 0; column < 2; column++) begin
        // cycle A: both banks of the column
        if (env.dut.active_a[column]) begin
          assert (read[column] == 2'b11);
        end

        // cycle B: the rows of cycle A, then the third row alone where it is needed
        if (cycle_a_before[column]) begin
          assert (address_before[column][0] == {even_row[column][3:1], group});
          assert (address_before[column][1] == {odd_row[column][3:1], group});
          if (third_needed[column]) begin
            assert (read[column][low_row[column][0]] && !read[column][!low_row[column][0]]);
            assert (address[column][low_row[column][0]] == {third_row[column][3:1], group});
          end else begin
            assert (read[column] == 2'b00);
          end
        end

        // no other read
        if (!env.dut.active_a[column] && !cycle_a_before[column]) begin
          assert (read[column] == 2'b00);
        end
      end
    end
  end

endmodule
